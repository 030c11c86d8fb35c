// ==========================================================================
// mixer.sv  Complex mixers of the eight lanes
// ==========================================================================

module mixer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][8:0]  u_i,
  input  logic [7:0][8:0]  u_q,
  input  logic             u_mark,
  input  logic [7:0][8:0]  sine_size,
  input  logic [7:0]       sine_negative,
  input  logic [7:0][8:0]  cosine_size,
  input  logic [7:0]       cosine_negative,
  output logic [7:0][14:0] y_i,
  output logic [7:0][14:0] y_q,
  output logic             y_mark
);

  localparam int WIDTH = 19;
  localparam int ROWS  = 12;

  // 8 for rounding, less 2^10 (4^5 - 1) / 3 for each of the two products
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(8 - 2 * 1024 * 341);

  logic mark_product;

  // Radix-4 Booth digit from three magnitude bits, with the sign of the
  // table value folded into the digit's negate bit
  function automatic logic [2:0] booth_digit(input logic [2:0] window, input logic negative);
    logic one;
    logic two;
    one = window[1] ^ window[0];
    two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    return {window[2] ^ negative, two, one};
  endfunction

  // Partial product of u, sign extension replaced by an inverted top bit
  function automatic logic [WIDTH-1:0] booth_row(input logic [8:0] sample, input logic [2:0] digit, input int position);
    logic [10:0] size;
    logic [10:0] bits;
    size = digit[1] ? {sample[8], sample, 1'b0} : digit[0] ? {{2{sample[8]}}, sample} : 11'd0;
    bits = size ^ {11{digit[2]}};
    return WIDTH'({~bits[10], bits[9:0]}) << (2 * position);
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [10:0]                cosine_padded;
    logic [10:0]                sine_padded;
    logic [4:0][2:0]            cosine_digit;
    logic [4:0][2:0]            sine_digit;
    logic [4:0][2:0]            minus_sine_digit;
    logic [ROWS-1:0][WIDTH-1:0] rows_i;
    logic [ROWS-1:0][WIDTH-1:0] rows_q;
    logic [WIDTH-1:0]           tree_sum_i;
    logic [WIDTH-1:0]           tree_carry_i;
    logic [WIDTH-1:0]           tree_sum_q;
    logic [WIDTH-1:0]           tree_carry_q;
    logic [14:0]                sum_i;
    logic [14:0]                carry_i;
    logic                       low_i;
    logic [14:0]                sum_q;
    logic [14:0]                carry_q;
    logic                       low_q;

    assign cosine_padded = {1'b0, cosine_size[lane], 1'b0};
    assign sine_padded   = {1'b0, sine_size[lane], 1'b0};

    // u_I cos + u_Q sin and u_Q cos - u_I sin, with each digit's +1 placed
    // in the free low bits of the next row
    for (genvar i = 0; i < 5; i++) begin : g_digit
      assign cosine_digit[i]     = booth_digit(cosine_padded[2*i +: 3], cosine_negative[lane]);
      assign sine_digit[i]       = booth_digit(sine_padded[2*i +: 3], sine_negative[lane]);
      assign minus_sine_digit[i] = booth_digit(sine_padded[2*i +: 3], ~sine_negative[lane]);

      if (i == 0) begin : g_first
        assign rows_i[i]   = booth_row(u_i[lane], cosine_digit[i], i);
        assign rows_i[i+5] = booth_row(u_q[lane], sine_digit[i], i);
        assign rows_q[i]   = booth_row(u_q[lane], cosine_digit[i], i);
        assign rows_q[i+5] = booth_row(u_i[lane], minus_sine_digit[i], i);
      end else begin : g_later
        assign rows_i[i]   = booth_row(u_i[lane], cosine_digit[i], i) | (WIDTH'(cosine_digit[i-1][2]) << (2 * i - 2));
        assign rows_i[i+5] = booth_row(u_q[lane], sine_digit[i], i) | (WIDTH'(sine_digit[i-1][2]) << (2 * i - 2));
        assign rows_q[i]   = booth_row(u_q[lane], cosine_digit[i], i) | (WIDTH'(cosine_digit[i-1][2]) << (2 * i - 2));
        assign rows_q[i+5] = booth_row(u_i[lane], minus_sine_digit[i], i) | (WIDTH'(minus_sine_digit[i-1][2]) << (2 * i - 2));
      end
    end

    assign rows_i[10] = WIDTH'({cosine_digit[4][2] & sine_digit[4][2], cosine_digit[4][2] ^ sine_digit[4][2]}) << 8;
    assign rows_q[10] = WIDTH'({cosine_digit[4][2] & minus_sine_digit[4][2], cosine_digit[4][2] ^ minus_sine_digit[4][2]}) << 8;
    assign rows_i[11] = BIAS;
    assign rows_q[11] = BIAS;

    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_i (
      .rows (rows_i),
      .sum  (tree_sum_i),
      .carry(tree_carry_i)
    );

    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_q (
      .rows (rows_q),
      .sum  (tree_sum_q),
      .carry(tree_carry_q)
    );

    // bits 3:0 resolved to a carry, bits 18:4 kept in carry-save form, all
    // modulo 2^19 since y is bits 18:4 of the sum
    always_ff @(posedge clk) begin
      sum_i   <= tree_sum_i[18:4];
      carry_i <= tree_carry_i[18:4];
      low_i   <= 1'((5'(tree_sum_i[3:0]) + 5'(tree_carry_i[3:0])) >> 4);
      sum_q   <= tree_sum_q[18:4];
      carry_q <= tree_carry_q[18:4];
      low_q   <= 1'((5'(tree_sum_q[3:0]) + 5'(tree_carry_q[3:0])) >> 4);
    end

    always_ff @(posedge clk) begin
      y_i[lane] <= sum_i + carry_i + 15'(low_i);
      y_q[lane] <= sum_q + carry_q + 15'(low_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_product <= 1'b0;
      y_mark       <= 1'b0;
    end else begin
      mark_product <= u_mark;
      y_mark       <= mark_product;
    end
  end

endmodule
