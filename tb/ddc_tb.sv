// ==========================================================================
// ddc_tb.sv  Top-level self-checking testbench of the ddc block
// ==========================================================================

module ddc_tb;

  import bench_pkg::*;

  // ------------------------------------------------------------------------
  // Event kinds
  // ------------------------------------------------------------------------

  localparam int EVENT_STROBE      = 1;
  localparam int EVENT_ADC_RESET   = 2;
  localparam int EVENT_RING_RESET  = 3;
  localparam int EVENT_TX_RESET    = 4;
  localparam int EVENT_RING_PERIOD = 5;
  localparam int EVENT_TX_PERIOD   = 6;
  localparam int EVENT_END         = 7;

  localparam longint RING_FIRST_EDGE  = 20000;
  localparam longint RING_PERIOD      = 50000;
  localparam longint TX_FIRST_EDGE    = 2000;
  localparam longint TX_PERIOD        = 8000;
  localparam longint WATCHDOG_MARGIN  = 20_000_000;

  // ------------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------------

  logic        clk_adc    = 1'b0;
  logic        adc_rst_n  = 1'b0;
  logic [63:0] adc_data   = '0;
  logic        hop_strobe = 1'b0;
  logic        bb_clk;
  logic [15:0] bb_i;
  logic [15:0] bb_q;
  logic        bb_valid;

  logic        clk_ring   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic        clk_tx     = 1'b0;
  logic        tx_rst_n   = 1'b0;
  logic [96:0] tx_in;
  logic [96:0] tx_out;

  logic        scan_clk   = 1'b0;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Checkers
  // ------------------------------------------------------------------------

  longint adc_edge = -1;

  output_scoreboard u_scoreboard (
    .bb_clk     (bb_clk),
    .bb_valid   (bb_valid),
    .bb_i       (bb_i),
    .bb_q       (bb_q),
    .adc_rst_n  (adc_rst_n),
    .hop_strobe (hop_strobe),
    .adc_edge   (adc_edge)
  );

  ring_host u_ring_host (
    .clk_ring       (clk_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  tx_checker u_tx_checker (
    .clk_tx   (clk_tx),
    .tx_rst_n (tx_rst_n),
    .tx_in    (tx_in),
    .tx_out   (tx_out)
  );

  scan_checker u_scan_checker (
    .scan_clk       (scan_clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bb_clk         (bb_clk),
    .bb_valid       (bb_valid),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tx_out         (tx_out)
  );

  port_monitor u_port_monitor (
    .clk_adc        (clk_adc),
    .adc_rst_n      (adc_rst_n),
    .bb_clk         (bb_clk),
    .bb_valid       (bb_valid),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_tx         (clk_tx),
    .tx_out         (tx_out)
  );

  // ------------------------------------------------------------------------
  // Case loading
  // ------------------------------------------------------------------------

  logic [63:0] adc_words  [0:MAX_EDGES-1];
  logic [63:0] adc_check  [0:MAX_EDGES-1];
  logic [31:0] event_words [0:4*MAX_EVENTS+3];

  int     event_count;
  int     event_kind  [MAX_EVENTS];
  longint event_edge  [MAX_EVENTS];
  longint event_a     [MAX_EVENTS];
  longint event_b     [MAX_EVENTS];
  string  test_name;
  logic   completed = 1'b0;

  function automatic bit load_case();
    real   period_ns;
    string mode = "func";
    bit    found_end = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("bench", "no +test=<name> given");
      return 1'b0;
    end
    void'($value$plusargs("mode=%s", mode));
    if (mode != "func" && mode != "shift") begin
      fail("bench", {"unknown +mode=", mode, ", expected func or shift"});
      return 1'b0;
    end
    shift_mode = (mode == "shift");
    if ($value$plusargs("period_ns=%f", period_ns)) adc_period = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if (adc_period < 2000 || adc_period > 100000) begin
      fail("bench", $sformatf("clk_adc period %0d ps out of range", adc_period));
      return 1'b0;
    end

    foreach (event_words[index]) event_words[index] = '0;
    event_words[0] = UNREAD;
    $readmemh(case_path("ev.hex"), event_words);
    if (event_words[0] == UNREAD) begin
      fail("bench", {case_path("ev.hex"), " missing or empty"});
      return 1'b0;
    end
    event_count = 0;
    for (int record = 0; record < MAX_EVENTS; record++) begin
      if (event_words[4*record] == 0) break;
      event_kind[record] = int'(event_words[4*record]);
      event_edge[record] = longint'(event_words[4*record+1]);
      event_a[record]    = longint'(event_words[4*record+2]);
      event_b[record]    = longint'(event_words[4*record+3]);
      event_count++;
      if (event_kind[record] == EVENT_END) begin
        run_edges = event_edge[record];
        found_end = 1'b1;
      end
    end
    if (!found_end || run_edges < 1 || run_edges > longint'(MAX_EDGES)) begin
      fail("bench", $sformatf("ev.hex gives no usable END event (N = %0d)", run_edges));
      return 1'b0;
    end

    // Two fills with different patterns show where adc.hex really ends.
    foreach (adc_words[index]) adc_words[index] = 64'h5a5a_5a5a_5a5a_5a5a;
    foreach (adc_check[index]) adc_check[index] = 64'ha5a5_a5a5_a5a5_a5a5;
    $readmemh(case_path("adc.hex"), adc_words);
    $readmemh(case_path("adc.hex"), adc_check);
    for (longint index = 0; index < run_edges; index++) begin
      if (adc_words[int'(index)] != adc_check[int'(index)]) begin
        fail("bench", $sformatf("adc.hex holds %0d words, the run needs %0d", index, run_edges));
        return 1'b0;
      end
    end

    for (int record = 0; record < event_count; record++) begin
      if ((event_kind[record] == EVENT_RING_PERIOD && (event_a[record] < 50000 || event_a[record] > 100000))
          || (event_kind[record] == EVENT_TX_PERIOD && (event_a[record] < 8000 || event_a[record] > 16000))) begin
        fail("bench", $sformatf("event %0d sets a clock period of %0d ps, outside the specification's range",
                                record, event_a[record]));
        return 1'b0;
      end
    end

    foreach (strobe_at[index]) strobe_at[index] = 1'b0;
    for (int record = 0; record < event_count; record++) begin
      if (event_kind[record] == EVENT_STROBE) begin
        for (longint offset = 0; offset < event_b[record]; offset++) begin
          if (event_edge[record] + offset < longint'(MAX_EDGES)) strobe_at[int'(event_edge[record] + offset)] = 1'b1;
        end
      end
    end
    return 1'b1;
  endfunction

  // period in force at a moment
  function automatic longint period_at(int kind, longint moment, longint initial_period);
    longint period = initial_period;
    for (int record = 0; record < event_count; record++) begin
      if (event_kind[record] == kind && adc_edge_time(event_edge[record]) <= moment) period = event_a[record];
    end
    return period;
  endfunction

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  always @(posedge clk_adc) begin
    if ($time != adc_edge_time(adc_edge)) fail("bench", $sformatf("clk_adc edge %0d off its time base", adc_edge));
  end

  task automatic run_adc_clock();
    #(adc_period / 2);
    forever begin
      adc_edge++;
      clk_adc = 1'b1;
      #(adc_period - adc_period / 2);
      clk_adc = 1'b0;
      #(adc_period / 2);
    end
  endtask

  longint ring_last_edge;
  longint ring_next_edge;
  longint tx_last_edge;
  longint tx_next_edge;

  task automatic run_ring_clock();
    longint period;
    #(RING_FIRST_EDGE);
    forever begin
      period         = period_at(EVENT_RING_PERIOD, $time, RING_PERIOD);
      ring_last_edge = $time;
      ring_next_edge = $time + period;
      clk_ring       = 1'b1;
      #(period / 2);
      clk_ring = 1'b0;
      #(period - period / 2);
    end
  endtask

  task automatic run_scan_clock();
    #(SCAN_FIRST_EDGE);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD - SCAN_PERIOD / 2);
    end
  endtask

  task automatic run_tx_clock();
    longint period;
    #(TX_FIRST_EDGE);
    forever begin
      period       = period_at(EVENT_TX_PERIOD, $time, TX_PERIOD);
      tx_last_edge = $time;
      tx_next_edge = $time + period;
      clk_tx       = 1'b1;
      #(period / 2);
      clk_tx = 1'b0;
      #(period - period / 2);
    end
  endtask

  // ------------------------------------------------------------------------
  // Stimulus on clk_adc
  // ------------------------------------------------------------------------

  task automatic play_adc();
    for (longint index = 0; index < run_edges; index++) begin
      if (index > 0) #(adc_edge_time(index - 1) + INPUT_DELAY - $time);
      adc_data   = adc_words[int'(index)];
      hop_strobe = strobe_at[int'(index)];
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic pulse_adc_reset(longint start, longint length);
    #(start - $time);
    adc_rst_n = 1'b0;
    #(length);
    check_clearance("adc_rst_n release", adc_edge_time(adc_edge), adc_edge_time(adc_edge + 1));
    adc_rst_n = 1'b1;
  endtask

  // A reset edge close to a rising edge of its own clock makes the first edge
  // that samples it ambiguous, and the expected results depend on that edge.
  function automatic void check_clearance(string what, longint last_edge, longint next_edge);
    longint clearance = ($time - last_edge < next_edge - $time) ? $time - last_edge : next_edge - $time;
    if (clearance < MIN_CLEARANCE) begin
      fail("bench", $sformatf("%s only %0d ps from a rising edge of its clock", what, clearance));
    end
  endfunction

  // starts after the first ring edge past the moment
  task automatic pulse_ring_reset(longint after, longint length);
    do @(posedge clk_ring); while ($time <= after);
    #(INPUT_DELAY);
    ring_rst_n = 1'b0;
    #(length);
    check_clearance("ring_rst_n release", ring_last_edge, ring_next_edge);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_tx_reset(longint after, longint length);
    do @(posedge clk_tx); while ($time <= after);
    #(INPUT_DELAY);
    tx_rst_n = 1'b0;
    #(length);
    check_clearance("tx_rst_n release", tx_last_edge, tx_next_edge);
    tx_rst_n = 1'b1;
  endtask

  task automatic start_resets();
    for (int record = 0; record < event_count; record++) begin
      automatic longint start  = adc_edge_time(event_edge[record]);
      automatic longint length = event_a[record];
      case (event_kind[record])
        EVENT_ADC_RESET:  fork pulse_adc_reset(start + INPUT_DELAY, length); join_none
        EVENT_RING_RESET: fork pulse_ring_reset(start, length); join_none
        EVENT_TX_RESET:   fork pulse_tx_reset(start, length); join_none
        default: ;
      endcase
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  task automatic report_and_stop();
    u_scoreboard.finish_check();
    u_ring_host.finish_check();
    u_tx_checker.finish_check();
    u_port_monitor.finish_check();
    u_scan_checker.finish_check();
    $display("SUMMARY test %s, %0d clk_adc edges, %0d errors", test_name, run_edges, error_count);
    completed = 1'b1;
    $finish;
  endtask

  initial begin : run
    if (!load_case()) begin
      $display("SUMMARY test %s not run", test_name);
      completed = 1'b1;
      $finish;
    end else begin
      scan_mode = shift_mode;
      scan_en   = shift_mode;
      fork
        run_adc_clock();
        run_ring_clock();
        run_tx_clock();
        play_adc();
      join_none
      if (shift_mode) fork run_scan_clock(); join_none
      start_resets();

      #(adc_edge_time(run_edges) - 1 - $time);
      report_and_stop();
    end
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------

  initial begin : watchdog
    #1;
    #(adc_edge_time(run_edges) + WATCHDOG_MARGIN);
    fail("watchdog", "the run did not end at its last clk_adc edge", 1'b1);
    report_and_stop();
  end

  final begin
    if (!completed) fail("bench", "simulation stopped before the end of the run", 1'b1);
    if (error_count == 0 && completed) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
