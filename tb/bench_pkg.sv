// ==========================================================================
// bench_pkg.sv  Time base, shared state and error log
// ==========================================================================

package bench_pkg;

  // ------------------------------------------------------------------------
  // Case file limits
  // ------------------------------------------------------------------------

  localparam int MAX_EDGES    = 32768;
  localparam int MAX_EVENTS   = 256;
  localparam int MAX_OPS      = 4096;
  localparam int MAX_RESPONSE = 4096;
  localparam int MAX_OUTPUTS  = 16384;
  localparam int MAX_SNAP_DC  = 16384;
  localparam int MAX_SNAP_W   = 256;

  // Every case file holds at least one word, so a first word still equal to
  // this after reading shows a missing or empty file.
  localparam logic [31:0] UNREAD = 32'hdead_beef;

  // ------------------------------------------------------------------------
  // Time base
  // ------------------------------------------------------------------------

  // Inputs change INPUT_DELAY after their clock edge and outputs are read
  // SAMPLE_DELAY after it. An output that moves later than OUTPUT_SKEW after
  // its edge is a hazard. The cases keep reset edges MIN_CLEARANCE away from
  // the clock edges that sample them.
  localparam longint INPUT_DELAY   = 1000;
  localparam longint SAMPLE_DELAY  = 500;
  localparam longint OUTPUT_SKEW   = 400;
  localparam longint MIN_CLEARANCE = 200;

  longint adc_period = 7042;
  longint run_edges  = 0;

  // ------------------------------------------------------------------------
  // Mode of the run
  // ------------------------------------------------------------------------

  // A shift run holds scan_mode and scan_en high for its whole length, so
  // every register is clocked by scan_clk and the functional checkers stand
  // aside. The shift chains exist only in the netlist.
  localparam longint SCAN_FIRST_EDGE = 5000;
  localparam longint SCAN_PERIOD     = 40000;

  bit shift_mode = 1'b0;

  function automatic longint adc_edge_time(longint index);
    return adc_period / 2 + index * adc_period;
  endfunction

  // first clk_adc edge after a moment
  function automatic longint adc_edge_after(longint moment);
    if (moment < adc_period / 2) return 0;
    return (moment - adc_period / 2) / adc_period + 1;
  endfunction

  // distance to the nearest clk_adc edge
  function automatic longint adc_clearance(longint moment);
    longint offset = (moment - adc_period / 2) % adc_period;
    if (offset < 0) offset += adc_period;
    return (offset < adc_period - offset) ? offset : adc_period - offset;
  endfunction

  // ------------------------------------------------------------------------
  // Strobe schedule
  // ------------------------------------------------------------------------

  bit strobe_at [0:MAX_EDGES-1];

  // ------------------------------------------------------------------------
  // Error log
  // ------------------------------------------------------------------------

  localparam int PRINT_LIMIT = 60;

  int error_count;
  int printed_count;

  // End-of-run verdicts set always_print, so the print limit never hides them.
  function automatic void fail(string unit, string message, bit always_print = 1'b0);
    error_count++;
    if (always_print) begin
      $display("ERROR %0t ps %s: %s", $time, unit, message);
    end else if (printed_count < PRINT_LIMIT) begin
      printed_count++;
      $display("ERROR %0t ps %s: %s", $time, unit, message);
    end else if (printed_count == PRINT_LIMIT) begin
      printed_count++;
      $display("ERROR further errors are counted, not printed");
    end
  endfunction

  function automatic void note(string unit, string message);
    $display("NOTE  %0t ps %s: %s", $time, unit, message);
  endfunction

  function automatic void request_strobe(longint first, longint length, string unit);
    if (first < 1 || adc_edge_time(first - 1) + INPUT_DELAY <= $time) begin
      fail(unit, $sformatf("strobe for edge %0d requested too late", first));
      return;
    end
    for (longint edge_index = first; edge_index < first + length; edge_index++) begin
      if (edge_index < longint'(MAX_EDGES)) strobe_at[int'(edge_index)] = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Case files and formatting
  // ------------------------------------------------------------------------

  function automatic string case_path(string file_name);
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    return {"tests/cases/", test_name, "/", file_name};
  endfunction

  function automatic string complex_text(logic [15:0] i_part, logic [15:0] q_part);
    return $sformatf("(%0d, %0d)", $signed(i_part), $signed(q_part));
  endfunction

endpackage
