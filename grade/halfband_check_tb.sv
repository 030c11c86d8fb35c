// ==========================================================================
// halfband_check_tb.sv  Grade half-band against release 1.1, one cycle later
// ==========================================================================

module halfband_check_tb;

  localparam int CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [17:0] z_i;
  logic [17:0] z_q;
  logic        z_mark;
  logic [95:0] coefficients;

  logic        released_valid;
  logic        released_first;
  logic [15:0] released_i;
  logic [15:0] released_q;
  logic        grade_valid;
  logic        grade_first;
  logic [15:0] grade_i;
  logic [15:0] grade_q;

  logic        expected_valid;
  logic        expected_first;
  logic [15:0] expected_i;
  logic [15:0] expected_q;

  int outputs;
  int first_flags;
  int mismatches;

  halfband_released u_released (
    .clk, .rst_n, .z_i, .z_q, .z_mark, .stg_hb_coef(coefficients),
    .hb_valid(released_valid), .hb_first(released_first), .hb_i(released_i), .hb_q(released_q)
  );

  halfband u_grade (
    .clk, .rst_n, .z_i, .z_q, .z_mark, .stg_hb_coef(coefficients),
    .hb_valid(grade_valid), .hb_first(grade_first), .hb_i(grade_i), .hb_q(grade_q)
  );

  always #1 clk = ~clk;

  // release 1.1 outputs one cycle late
  always_ff @(posedge clk) begin
    expected_valid <= released_valid;
    expected_first <= released_first;
    expected_i     <= released_i;
    expected_q     <= released_q;
  end

  // Inputs at full scale one sample in eight, so that the adders and the
  // saturation see their extremes
  function automatic logic [17:0] sample();
    if ($urandom_range(7) == 0)
      return $urandom_range(1) ? 18'h1ffff : 18'h20000;
    return 18'($urandom);
  endfunction

  initial begin
    z_i          = '0;
    z_q          = '0;
    z_mark       = 1'b0;
    coefficients = '0;
    outputs      = 0;
    first_flags  = 0;
    mismatches   = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      z_i    = sample();
      z_q    = sample();
      z_mark = $urandom_range(96) == 0;
      if ($urandom_range(49) == 0)
        coefficients = {$urandom, $urandom, $urandom};

      if (grade_valid !== expected_valid || grade_first !== expected_first ||
          (grade_valid && (grade_i !== expected_i || grade_q !== expected_q))) begin
        mismatches++;
        if (mismatches <= 4)
          $display("cycle %0d: valid %b first %b i %h q %h, expected %b %b %h %h", cycle,
                   grade_valid, grade_first, grade_i, grade_q,
                   expected_valid, expected_first, expected_i, expected_q);
      end
      outputs     += int'(grade_valid);
      first_flags += int'(grade_first);
    end

    $display("halfband check: %0d outputs, %0d first flags, %0d mismatches", outputs, first_flags, mismatches);
    if (mismatches != 0 || outputs == 0 || first_flags == 0)
      $fatal(1, "HALFBAND CHECK FAIL");
    $display("HALFBAND CHECK PASS");
    $finish;
  end

endmodule
