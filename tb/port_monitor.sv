// ==========================================================================
// port_monitor.sv  Output timing, reset and hold rules at the ports
// ==========================================================================

module port_monitor (
  input logic        clk_adc,
  input logic        adc_rst_n,
  input logic        bb_clk,
  input logic        bb_valid,
  input logic [15:0] bb_i,
  input logic [15:0] bb_q,
  input logic        clk_ring,
  input logic        ring_rst_n,
  input logic        ring_out_valid,
  input logic [31:0] ring_out_data,
  input logic        clk_tx,
  input logic [96:0] tx_out
);

  import bench_pkg::*;

  localparam int QUIET_CYCLES = 4;

  // ------------------------------------------------------------------------
  // Changes only just after the own clock edge
  // ------------------------------------------------------------------------

  longint last_bb_edge   = -1_000_000;
  longint last_ring_edge = -1_000_000;
  longint last_tx_edge   = -1_000_000;

  always @(posedge bb_clk)   last_bb_edge   = $time;
  always @(posedge clk_ring) last_ring_edge = $time;
  always @(posedge clk_tx)   last_tx_edge   = $time;

  // Each check waits 1 ps, so a clock edge in the same time step counts in
  // whatever order the simulator runs the two processes.
  function automatic void check_skew(string port_name, longint moment, longint edge_time, string clock_name);
    if (moment > 0 && moment - edge_time > OUTPUT_SKEW && !shift_mode) begin
      fail("ports", $sformatf("%s changed %0d ps after the last rising edge of %s", port_name, moment - edge_time, clock_name));
    end
  endfunction

  always @(bb_valid) begin
    automatic longint moment = $time;
    #1;
    check_skew("bb_valid", moment, last_bb_edge, "bb_clk");
  end

  always @(bb_i, bb_q) begin
    automatic longint moment = $time;
    #1;
    check_skew("bb_i/bb_q", moment, last_bb_edge, "bb_clk");
  end

  always @(ring_out_valid) begin
    automatic longint moment = $time;
    #1;
    check_skew("ring_out_valid", moment, last_ring_edge, "clk_ring");
  end

  always @(ring_out_data) begin
    automatic longint moment = $time;
    #1;
    check_skew("ring_out_data", moment, last_ring_edge, "clk_ring");
  end

  always @(tx_out[96]) begin
    automatic longint moment = $time;
    #1;
    check_skew("tx_out[96]", moment, last_tx_edge, "clk_tx");
  end

  always @(tx_out[95:0]) begin
    automatic longint moment = $time;
    #1;
    check_skew("tx_out[95:0]", moment, last_tx_edge, "clk_tx");
  end

  // ------------------------------------------------------------------------
  // Valid bits during resets
  // ------------------------------------------------------------------------

  int adc_resets;
  int ring_resets;

  // bb_valid during adc_rst_n
  initial begin
    forever begin
      if (adc_rst_n) @(negedge adc_rst_n);
      adc_resets++;
      #(2 * adc_period);
      while (!adc_rst_n) begin
        if (bb_valid !== 1'b0 && !shift_mode) begin
          fail("ports", "bb_valid high during adc_rst_n, more than one clk_dec period after it fell");
          @(posedge adc_rst_n);
        end else begin
          @(bb_valid, adc_rst_n);
        end
      end
    end
  end

  // ring_out_valid during ring_rst_n
  initial begin
    forever begin
      if (ring_rst_n) @(negedge ring_rst_n);
      ring_resets++;
      @(posedge clk_ring);
      #(SAMPLE_DELAY);
      while (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0 && !shift_mode) begin
          fail("ports", "ring_out_valid high during ring_rst_n after the first clk_ring edge");
          @(posedge ring_rst_n);
        end else begin
          @(ring_out_valid, ring_rst_n);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // bb_clk pulses
  // ------------------------------------------------------------------------

  longint last_toggle = -1;
  longint toggles;
  longint bb_cycles;

  always @(bb_clk) begin
    if (toggles >= 2 && !shift_mode && ($time - last_toggle < adc_period - 1 || $time - last_toggle > adc_period + 1)) begin
      fail("ports", $sformatf("bb_clk phase of %0d ps, expected %0d (short pulse or missing edge)",
                              $time - last_toggle, adc_period));
    end
    last_toggle = $time;
    toggles++;
  end

  always @(posedge clk_adc) begin
    if (toggles >= 2 && !shift_mode && $time - last_toggle > adc_period + 1) begin
      fail("ports", $sformatf("bb_clk has not toggled for %0d ps", $time - last_toggle));
    end
  end

  // ------------------------------------------------------------------------
  // Output hold while not valid
  // ------------------------------------------------------------------------

  logic [15:0] held_i;
  logic [15:0] held_q;
  bit          have_held;
  bit          adc_reset_seen;
  int          quiet;

  always @(negedge adc_rst_n) adc_reset_seen = 1'b1;

  always @(posedge bb_clk) begin
    #(SAMPLE_DELAY);
    bb_cycles++;
    if (!adc_rst_n || adc_reset_seen) quiet = 0;
    else if (quiet < QUIET_CYCLES) quiet++;
    adc_reset_seen = 1'b0;

    if (bb_valid !== 1'b1 && have_held && quiet >= QUIET_CYCLES && !shift_mode && (bb_i !== held_i || bb_q !== held_q)) begin
      fail("ports", $sformatf("bb_i/bb_q changed from %s to %s while bb_valid is low",
                              complex_text(held_i, held_q), complex_text(bb_i, bb_q)));
    end
    held_i    = bb_i;
    held_q    = bb_q;
    have_held = 1'b1;
  end

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  task automatic finish_check();
    if (bb_cycles == 0) fail("ports", "bb_clk never ran", 1'b1);
    $display("SUMMARY ports: %0d bb_clk cycles watched, %0d adc resets, %0d ring resets",
             bb_cycles, adc_resets, ring_resets);
  endtask

endmodule
