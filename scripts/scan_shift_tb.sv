// ==========================================================================
// scan_shift_tb.sv  Gate-level shift through the eight scan chains
// ==========================================================================

// The bench steps in 1 ps so that clk_adc runs at exactly its period. At
// 10 ps a 7.042 ns period ran at 7.040 ns.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 8;
  localparam int MAX_BITS = 16384;
  localparam int REPORTS  = 5;

  logic        clk_adc = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_tx = 1'b0;
  logic        scan_clk = 1'b0;
  logic        adc_rst_n;
  logic        ring_rst_n;
  logic        tx_rst_n;
  logic [63:0] adc_data = '0;
  logic        hop_strobe = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic [96:0] tx_in = '0;
  logic [7:0]  scan_in = '0;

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
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  // The functional clocks run as well, and the multiplexers must hide them.
  // clk_adc's period is the design description's. An odd period in ps is
  // split into halves 1 ps apart.
  int  adc_period_ps;
  real adc_low_ns;
  real adc_high_ns;

  always #25.0  clk_ring = ~clk_ring;
  always #4.0   clk_tx   = ~clk_tx;

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------
  int   length [CHAINS];
  int   total_bits;
  int   pattern_bits;
  int   seed;
  logic stream [CHAINS][MAX_BITS];

  // Alternating, pairs, walking one, walking zero, then random. The
  // periods differ by chain so that two exchanged chains disagree.
  function automatic logic pattern_bit(int chain, int position);
    if (position < 64)
      return 1'((position + chain) & 1);
    if (position < 96)
      return 1'(((position + chain) >> 1) & 1);
    if (position < 192)
      return 1'((position - 96) % (13 + chain) == 0);
    if (position < 288)
      return 1'((position - 192) % (11 + chain) != 0);
    return 1'($random(seed) & 1);
  endfunction

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------
  int   compared [CHAINS];
  int   wrong [CHAINS];
  int   unknown [CHAINS];
  int   longest;
  logic expected;
  logic failed;

  initial begin
    int    adc_level;
    int    ring_level;
    int    tx_level;
    int    value;
    string name;

    if (!$value$plusargs("adc_rst_n=%d", adc_level) || !$value$plusargs("ring_rst_n=%d", ring_level) ||
        !$value$plusargs("tx_rst_n=%d", tx_level) || !$value$plusargs("pattern_bits=%d", pattern_bits) ||
        !$value$plusargs("adc_period_ps=%d", adc_period_ps)) begin
      $display("MISS  plusargs: the three reset levels, pattern_bits and adc_period_ps are needed");
      $display("SCAN FAIL");
      $finish;
    end
    adc_low_ns  = (adc_period_ps / 2) / 1000.0;
    adc_high_ns = (adc_period_ps - adc_period_ps / 2) / 1000.0;
    fork
      forever begin
        #(adc_low_ns)  clk_adc = 1'b1;
        #(adc_high_ns) clk_adc = 1'b0;
      end
    join_none
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("MISS  plusargs: no length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    adc_rst_n  = adc_level[0];
    ring_rst_n = ring_level[0];
    tx_rst_n   = tx_level[0];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      compared[chain] = 0;
      wrong[chain]    = 0;
      unknown[chain]  = 0;
    end
    total_bits = longest + pattern_bits;
    if (pattern_bits < 288 || total_bits > MAX_BITS) begin
      $display("MISS  %0d pattern bits after %0d do not fit the pattern plan", pattern_bits, longest);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < total_bits; position++)
        stream[chain][position] = pattern_bit(chain, position);

    $display("shift: adc_rst_n %0d ring_rst_n %0d tx_rst_n %0d, %0d bits, clk_adc %0d ps", adc_rst_n, ring_rst_n,
             tx_rst_n, total_bits, adc_period_ps);

    // Edge k rises at 40k + 20 ns. Bit k is applied at 40k + 5 ns, and the
    // sample at 40k + 15 ns follows k edges, so it holds bit k - length.
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      adc_data      = {$random(seed), $random(seed)};
      hop_strobe    = $random(seed);
      ring_in_valid = $random(seed);
      ring_in_data  = $random(seed);
      tx_in         = {$random(seed), $random(seed), $random(seed), $random(seed)};
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain])
          continue;
        expected = stream[chain][cycle - length[chain]];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] + wrong[chain] <= REPORTS)
            $display("MISS  chain %0d cycle %0d: scan_out is %b, bit %0d was %b", chain, cycle,
                     scan_out[chain], cycle - length[chain], expected);
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (unknown[chain] + wrong[chain] <= REPORTS)
            $display("MISS  chain %0d cycle %0d: scan_out is %b, bit %0d was %b", chain, cycle,
                     scan_out[chain], cycle - length[chain], expected);
        end
      end
      #5  scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d wrong %0d unknown %0d", chain, length[chain],
               compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] != total_bits - length[chain])
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
