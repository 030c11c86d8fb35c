// ==========================================================================
// cic.sv  Polyphase CIC, order 4, decimation by 8
// ==========================================================================

module cic (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][14:0] y_i,
  input  logic [7:0][14:0] y_q,
  input  logic             y_mark,
  output logic [17:0]      z_i,
  output logic [17:0]      z_q,
  output logic             z_mark
);

  localparam int LATENCY = 5;

  logic [LATENCY-1:0] mark_pipe;

  // From the second section on, every value v travels as 512 v_high + v_low
  // with v_low unsigned. The two parts are filtered apart and joined only
  // at the output, so no carry chain exceeds 19 bits.
  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic [7:0][14:0] sample;
    logic [7:5][14:0] sample_last;
    logic [14:0]      stretch1 [11];
    logic [3:0][18:0] sum1;
    logic [3:1][18:0] sum1_last;
    logic [18:0]      stretch1_full [7];
    logic [1:0][13:0] sum2_high;
    logic [1:0][12:0] sum2_low;
    logic [1:0][13:0] sum2_high_last;
    logic [1:0][12:0] sum2_low_last;
    logic [13:0]      sum2_high_older;
    logic [12:0]      sum2_low_older;
    logic [13:0]      stretch2_high [5];
    logic [12:0]      stretch2_low [5];
    logic [17:0]      sum3_high;
    logic [16:0]      sum3_low;
    logic [8:0]       low_part;
    logic [17:0]      result;
    logic [17:0]      output_value;

    assign sample = rail == 0 ? y_i : y_q;

    // --------------------------------------------------------------------
    // Section 1, x(8t - 3) to x(8t + 7)
    // --------------------------------------------------------------------

    always_ff @(posedge clk) begin
      sample_last <= sample[7:5];
    end

    for (genvar n = 0; n < 3; n++) begin : g_older1
      assign stretch1[n] = sample_last[n+5];
    end

    for (genvar n = 0; n < 8; n++) begin : g_newer1
      assign stretch1[n+3] = sample[n];
    end

    for (genvar j = 0; j < 4; j++) begin : g_section1
      cic_section #(.WIDTH(15), .SIGNED(1'b1)) u_section (
        .clk  (clk),
        .tap_a(stretch1[2*j+4]),
        .tap_b(stretch1[2*j+3]),
        .tap_c(stretch1[2*j+2]),
        .tap_d(stretch1[2*j+1]),
        .tap_e(stretch1[2*j]),
        .sum  (sum1[j])
      );
    end

    // --------------------------------------------------------------------
    // Section 2, s1(4t - 3) to s1(4t + 3)
    // --------------------------------------------------------------------

    always_ff @(posedge clk) begin
      sum1_last <= sum1[3:1];
    end

    for (genvar n = 0; n < 3; n++) begin : g_older2
      assign stretch1_full[n] = sum1_last[n+1];
    end

    for (genvar n = 0; n < 4; n++) begin : g_newer2
      assign stretch1_full[n+3] = sum1[n];
    end

    for (genvar j = 0; j < 2; j++) begin : g_section2
      cic_section #(.WIDTH(10), .SIGNED(1'b1), .STAGES(1)) u_high (
        .clk  (clk),
        .tap_a(stretch1_full[2*j+4][18:9]),
        .tap_b(stretch1_full[2*j+3][18:9]),
        .tap_c(stretch1_full[2*j+2][18:9]),
        .tap_d(stretch1_full[2*j+1][18:9]),
        .tap_e(stretch1_full[2*j][18:9]),
        .sum  (sum2_high[j])
      );

      cic_section #(.WIDTH(9), .SIGNED(1'b0), .STAGES(1)) u_low (
        .clk  (clk),
        .tap_a(stretch1_full[2*j+4][8:0]),
        .tap_b(stretch1_full[2*j+3][8:0]),
        .tap_c(stretch1_full[2*j+2][8:0]),
        .tap_d(stretch1_full[2*j+1][8:0]),
        .tap_e(stretch1_full[2*j][8:0]),
        .sum  (sum2_low[j])
      );
    end

    // --------------------------------------------------------------------
    // Section 3, s2(2t - 3) to s2(2t + 1)
    // --------------------------------------------------------------------

    always_ff @(posedge clk) begin
      sum2_high_last  <= sum2_high;
      sum2_low_last   <= sum2_low;
      sum2_high_older <= sum2_high_last[1];
      sum2_low_older  <= sum2_low_last[1];
    end

    assign stretch2_high[0] = sum2_high_older;
    assign stretch2_high[1] = sum2_high_last[0];
    assign stretch2_high[2] = sum2_high_last[1];
    assign stretch2_high[3] = sum2_high[0];
    assign stretch2_high[4] = sum2_high[1];

    assign stretch2_low[0]  = sum2_low_older;
    assign stretch2_low[1]  = sum2_low_last[0];
    assign stretch2_low[2]  = sum2_low_last[1];
    assign stretch2_low[3]  = sum2_low[0];
    assign stretch2_low[4]  = sum2_low[1];

    cic_section #(.WIDTH(14), .SIGNED(1'b1), .STAGES(1)) u_high (
      .clk  (clk),
      .tap_a(stretch2_high[4]),
      .tap_b(stretch2_high[3]),
      .tap_c(stretch2_high[2]),
      .tap_d(stretch2_high[1]),
      .tap_e(stretch2_high[0]),
      .sum  (sum3_high)
    );

    cic_section #(.WIDTH(13), .SIGNED(1'b0), .STAGES(1)) u_low (
      .clk  (clk),
      .tap_a(stretch2_low[4]),
      .tap_b(stretch2_low[3]),
      .tap_c(stretch2_low[2]),
      .tap_d(stretch2_low[1]),
      .tap_e(stretch2_low[0]),
      .sum  (sum3_low)
    );

    // --------------------------------------------------------------------
    // Output, (s3 + 256) >>> 9
    // --------------------------------------------------------------------

    assign low_part = 9'(({1'b0, sum3_low} + 18'd256) >> 9);
    assign result   = sum3_high + {9'd0, low_part};

    always_ff @(posedge clk) begin
      output_value <= result;
    end
  end

  assign z_i = g_rail[0].output_value;
  assign z_q = g_rail[1].output_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mark_pipe <= '0;
    else
      mark_pipe <= {mark_pipe[LATENCY-2:0], y_mark};
  end

  assign z_mark = mark_pipe[LATENCY-1];

endmodule
