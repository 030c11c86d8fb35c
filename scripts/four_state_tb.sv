// ==========================================================================
// four_state_tb.sv  Unknown values on control outputs after reset
// ==========================================================================

// The bench steps in 1 ps so that clk_adc runs at exactly its period. At
// 10 ps a 7.042 ns period ran at 7.040 ns.
`timescale 1ns/1ps

module four_state_tb;

  // ------------------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------------------
  localparam real SCAN_HALF_NS = 20.0;

  // Resets fall together and rise after their minimum lengths
  localparam real RESET_FALL_NS = 10.0;
  localparam real ADC_RESET_NS  = 400.0;
  localparam real RING_RESET_NS = 400.0;
  localparam real TX_RESET_NS   = 100.0;

  localparam int IDLE_RING_CYCLES = 100;
  localparam int TX_WORDS         = 16;
  localparam int REPORTS          = 5;

  // clk_adc's period is the design description's. An odd period in ps is
  // split into halves 1 ps apart.
  real adc_low_ns;
  real adc_high_ns;

  // clk_ring and clk_tx may run anywhere in their ranges
  real ring_half_ns;
  real tx_half_ns;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------
  logic        clk_adc = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_tx = 1'b0;
  logic        scan_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        tx_rst_n = 1'b1;
  logic [63:0] adc_data = '0;
  logic        hop_strobe = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic [96:0] tx_in = '0;

  wire         bb_clk;
  wire  [15:0] bb_i;
  wire  [15:0] bb_q;
  wire         bb_valid;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [96:0] tx_out;
  wire  [7:0]  scan_out;

  ddc dut (
    .clk_adc        (clk_adc),
    .adc_rst_n      (adc_rst_n),
    .adc_data       (adc_data),
    .hop_strobe     (hop_strobe),
    .bb_clk         (bb_clk),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .bb_valid       (bb_valid),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_tx         (clk_tx),
    .tx_rst_n       (tx_rst_n),
    .tx_in          (tx_in),
    .tx_out         (tx_out),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // The divider register has no reset, so its phase is set here, before the
  // first clk_adc edge.
  int divider_start;
  int adc_period_ps;
  int ring_period_ps;
  int tx_period_ps;

  initial begin
    if (!$value$plusargs("divider=%d", divider_start) || !$value$plusargs("adc_period_ps=%d", adc_period_ps) ||
        !$value$plusargs("ring_period_ps=%d", ring_period_ps) ||
        !$value$plusargs("tx_period_ps=%d", tx_period_ps)) begin
      $display("MISS  plusargs divider, adc_period_ps, ring_period_ps and tx_period_ps are needed");
      $display("FOUR-STATE FAIL");
      $finish;
    end
    dut.u_clk_div2.divided = divider_start[0];
    adc_low_ns   = (adc_period_ps / 2) / 1000.0;
    adc_high_ns  = (adc_period_ps - adc_period_ps / 2) / 1000.0;
    ring_half_ns = ring_period_ps / 2000.0;
    tx_half_ns   = tx_period_ps / 2000.0;
    fork
      forever begin
        #(adc_low_ns)  clk_adc = 1'b1;
        #(adc_high_ns) clk_adc = 1'b0;
      end
      forever #(ring_half_ns) clk_ring = ~clk_ring;
      forever #(tx_half_ns)   clk_tx   = ~clk_tx;
    join_none
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  localparam int OUTPUTS = 6;

  logic  checking = 1'b0;
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  string output_name [OUTPUTS] = '{"bb_clk", "bb_valid", "ring_out_valid", "tx_out[96]", "scan_out",
                                   "ring_out_data"};
  int    ring_words = 0;
  int    tx_words = 0;
  int    failures = 0;

  function automatic logic [7:0] output_value(int index);
    case (index)
      0:       return {7'd0, bb_clk};
      1:       return {7'd0, bb_valid};
      2:       return {7'd0, ring_out_valid};
      3:       return {7'd0, tx_out[96]};
      4:       return scan_out;
      default: return {7'd0, ^ring_out_data};
    endcase
  endfunction

  task automatic sample_outputs(string at);
    logic [7:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = output_value(index);
      samples[index]++;
      if ($isunknown(value)) begin
        unknown[index]++;
        if (unknown[index] <= REPORTS && index == 5)
          $display("MISS  ring_out_data is %h at %t (%s)", ring_out_data, $realtime, at);
        else if (unknown[index] <= REPORTS && index == 4)
          $display("MISS  scan_out is %b at %t (%s)", value, $realtime, at);
        else if (unknown[index] <= REPORTS)
          $display("MISS  %s is %b at %t (%s)", output_name[index], value[0], $realtime, at);
      end
    end
  endtask

  // Both edges of the fastest clock catch a value that stays unknown, and
  // the change monitor catches one that is unknown between edges.
  always @(posedge clk_adc or negedge clk_adc)
    if (checking)
      sample_outputs("clk_adc edge");

  always @(bb_clk, bb_valid, ring_out_valid, tx_out[96], scan_out, ring_out_data)
    if (checking)
      sample_outputs("change");

  always @(posedge clk_ring)
    if (checking && ring_out_valid === 1'b1)
      ring_words++;

  always @(posedge clk_tx)
    if (checking && tx_out[96] === 1'b1) begin
      tx_words++;
      if ($isunknown(tx_out[95:0])) begin
        failures++;
        $display("MISS  tx_out data is %h with the valid bit set at %t", tx_out[95:0], $realtime);
      end
    end

  // ------------------------------------------------------------------------
  // Ring requests
  // ------------------------------------------------------------------------
  // A read request with HOP = 0 is answered in the next cycle.
  task automatic ring_read(logic [9:0] address, logic [15:0] value, logic check_value);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'd0, 2'd1, address, 16'h0000};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    if (ring_out_valid !== 1'b1 || $isunknown(ring_out_data)) begin
      failures++;
      $display("MISS  read of %h: ring_out_valid %b ring_out_data %h", address, ring_out_valid, ring_out_data);
    end else if (check_value && ring_out_data !== {4'd0, 2'd3, address, value}) begin
      failures++;
      $display("MISS  read of %h returned %h, %h expected", address, ring_out_data, {4'd0, 2'd3, address, value});
    end
  endtask

  // A request with HOP not 0 passes with HOP one less.
  task automatic ring_forward();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'd3, 2'd1, 10'h155, 16'hA5C3};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    if (ring_out_valid !== 1'b1 || ring_out_data !== {4'd2, 2'd1, 10'h155, 16'hA5C3}) begin
      failures++;
      $display("MISS  forwarded word: ring_out_valid %b ring_out_data %h", ring_out_valid, ring_out_data);
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_FALL_NS);
    adc_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    fork
      #(ADC_RESET_NS)  adc_rst_n  = 1'b1;
      #(RING_RESET_NS) ring_rst_n = 1'b1;
      #(TX_RESET_NS)   tx_rst_n   = 1'b1;
    join
    checking = 1'b1;
    $display("resets released at %t, divider started at %0d, clk_adc %0d ps, clk_ring %0d ps, clk_tx %0d ps",
             $realtime, divider_start, adc_period_ps, ring_period_ps, tx_period_ps);
    sample_outputs("release");

    // Idle inputs
    repeat (IDLE_RING_CYCLES) @(posedge clk_ring);

    // Traffic that raises the valid bits, so their data is seen as well
    ring_read(10'h000, 16'hDDC3, 1'b1);
    ring_read(10'h001, 16'h0000, 1'b0);
    ring_read(10'h003, 16'h0000, 1'b1);
    ring_read(10'h045, 16'h0000, 1'b1);
    ring_read(10'h3FF, 16'h0000, 1'b1);
    ring_forward();
    for (int word = 0; word < TX_WORDS; word++) begin
      @(negedge clk_tx);
      tx_in = {1'b1, {3{$urandom()}}};
    end
    @(negedge clk_tx);
    tx_in = '0;
    repeat (10) @(posedge clk_ring);

    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++)
      $display("CHECKED %s samples %0d unknown %0d", output_name[index], samples[index], unknown[index]);
    $display("COUNTED ring_words %0d tx_words %0d", ring_words, tx_words);
    if (ring_words != 6 || tx_words != TX_WORDS) begin
      failures++;
      $display("MISS  %0d ring words and %0d TX words, 6 and %0d sent", ring_words, tx_words, TX_WORDS);
    end
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index] != 0 || samples[index] == 0)
        failures++;
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("MISS  watchdog at %t", $realtime);
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
