// ==========================================================================
// scan_checker.sv  Clocking of every output in shift mode
// ==========================================================================

module scan_checker (
  input  logic        scan_clk,
  output logic [7:0]  scan_in,
  input  logic [7:0]  scan_out,
  input  logic        bb_clk,
  input  logic        bb_valid,
  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data,
  input  logic [96:0] tx_out
);

  import bench_pkg::*;

  localparam int unsigned SEED = 32'd20250612;

  longint last_scan_edge = -1_000_000;
  longint scan_edges;
  longint bb_clk_errors;
  int     tx_changes;

  // ------------------------------------------------------------------------
  // Chain inputs
  // ------------------------------------------------------------------------

  initial scan_in = '0;

  always @(posedge scan_clk) begin
    last_scan_edge = $time;
    scan_edges++;
    if (scan_edges == 1) void'($urandom(SEED));
    #(INPUT_DELAY);
    if (shift_mode) scan_in = 8'($urandom);
  end

  // ------------------------------------------------------------------------
  // bb_clk follows scan_clk
  // ------------------------------------------------------------------------

  // In shift the clk_dec multiplexer selects the clk_adc root, which carries
  // scan_clk, so bb_clk must equal scan_clk just after each of its edges.
  always @(scan_clk) begin
    #1;
    if (shift_mode && scan_edges > 0 && bb_clk !== scan_clk) begin
      bb_clk_errors++;
      fail("scan", $sformatf("bb_clk is %b, scan_clk is %b, in shift mode", bb_clk, scan_clk));
    end
  end

  // ------------------------------------------------------------------------
  // Outputs change only after a rising edge of scan_clk
  // ------------------------------------------------------------------------

  // Each check waits 1 ps, so a scan_clk edge in the same time step counts in
  // whatever order the simulator runs the two processes.
  function automatic void check_edge(string port_name, longint moment);
    if (!shift_mode || scan_edges == 0) return;
    if (moment - last_scan_edge > OUTPUT_SKEW) begin
      fail("scan", $sformatf("%s changed %0d ps after the last rising edge of scan_clk",
                             port_name, moment - last_scan_edge));
    end
  endfunction

  always @(bb_valid, bb_i, bb_q) begin
    automatic longint moment = $time;
    #1;
    check_edge("bb_valid/bb_i/bb_q", moment);
  end

  always @(ring_out_valid, ring_out_data) begin
    automatic longint moment = $time;
    #1;
    check_edge("ring_out_valid/ring_out_data", moment);
  end

  always @(tx_out) begin
    automatic longint moment = $time;
    #1;
    if (scan_edges > 0) tx_changes++;
    check_edge("tx_out", moment);
  end

  always @(scan_out) begin
    automatic longint moment = $time;
    #1;
    check_edge("scan_out", moment);
  end

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  task automatic finish_check();
    if (!shift_mode) return;
    if (scan_edges < 2) fail("scan", "scan_clk never ran", 1'b1);
    if (tx_changes == 0) fail("scan", "tx_out never changed, so its clocking was not checked", 1'b1);
    $display("SUMMARY scan: %0d scan_clk edges, %0d tx_out changes, %0d bb_clk mismatches",
             scan_edges, tx_changes, bb_clk_errors);
  endtask

endmodule
