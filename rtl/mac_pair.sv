// ==========================================================================
// mac_pair.sv  I and Q multiply-accumulate on one coefficient
// ==========================================================================

module mac_pair (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               operand_valid,
  input  logic               operand_first,
  input  logic               operand_last,
  input  logic signed [15:0] coef,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [39:0] acc_start,
  output logic signed [39:0] acc_i,
  output logic signed [39:0] acc_q,
  output logic               acc_done
);

  typedef struct packed {
    logic [39:0] sum;
    logic [39:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    carry_save_t result;
    result.sum   = x ^ y ^ z;
    result.carry = {(x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0]), 1'b0};
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Booth digits of the coefficient
  // --------------------------------------------------------------------------

  logic [16:0] coef_bits;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_negative;

  assign coef_bits = {coef, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      digit_one[k]      = coef_bits[2 * k] ^ coef_bits[2 * k + 1];
      digit_two[k]      = (coef_bits[2 * k +: 3] == 3'b011) | (coef_bits[2 * k +: 3] == 3'b100);
      digit_negative[k] = coef_bits[2 * k + 2];
    end
  end

  // --------------------------------------------------------------------------
  // Partial products in carry-save form
  // --------------------------------------------------------------------------

  // Each row holds its digit's multiple with the sign bit inverted, which
  // adds 2^16 at the row's weight. The constant row takes those offsets back
  // out modulo 2^40 and also carries the +1 of every negative digit.
  localparam logic [39:0] SIGN_OFFSET = 40'hff_aaab_0000;

  function automatic carry_save_t multiply(input logic [15:0] sample, input logic [7:0] one,
                                           input logic [7:0] two, input logic [7:0] negative);
    logic [39:0] rows [9];
    logic [39:0] negative_bits;
    logic [16:0] multiple;
    logic [16:0] row;
    carry_save_t level1_low;
    carry_save_t level1_middle;
    carry_save_t level1_high;
    carry_save_t level2_low;
    carry_save_t level2_high;
    carry_save_t level3;

    negative_bits = 40'd0;
    for (int k = 0; k < 8; k++) begin
      multiple = one[k] ? 17'(signed'(sample)) : two[k] ? {sample, 1'b0} : 17'd0;
      row      = negative[k] ? ~multiple : multiple;
      rows[k]  = 40'({~row[16], row[15:0]}) << (2 * k);
      negative_bits[2 * k] = negative[k];
    end
    rows[8] = SIGN_OFFSET | negative_bits;

    // nine rows to two
    level1_low    = compress(rows[0], rows[1], rows[2]);
    level1_middle = compress(rows[3], rows[4], rows[5]);
    level1_high   = compress(rows[6], rows[7], rows[8]);
    level2_low    = compress(level1_low.sum, level1_low.carry, level1_middle.sum);
    level2_high   = compress(level1_middle.carry, level1_high.sum, level1_high.carry);
    level3        = compress(level2_low.sum, level2_low.carry, level2_high.sum);
    return compress(level3.sum, level3.carry, level2_high.carry);
  endfunction

  carry_save_t product_i;
  carry_save_t product_q;
  logic        product_valid;
  logic        product_last;

  // The first-product flag selects acc_start or the accumulator on all 80
  // accumulator bits. One register with that fanout needed three buffer
  // levels (0.55 ns of a 6.04 ns path at the slow corner in the routed r09
  // layout, the worst setup path of the block), so each accumulator takes
  // the flag from FIRST_COPIES registers of its own, FIRST_SPAN bits each.
  // The copies hold the same value.
  localparam int FIRST_COPIES = 4;
  localparam int FIRST_SPAN   = 40 / FIRST_COPIES;

  logic [FIRST_COPIES-1:0] product_first_i;
  logic [FIRST_COPIES-1:0] product_first_q;

  for (genvar c = 0; c < FIRST_COPIES; c++) begin : g_first
    flag_copy u_first_i (.clk, .rst_n, .d(operand_first), .q(product_first_i[c]));
    flag_copy u_first_q (.clk, .rst_n, .d(operand_first), .q(product_first_q[c]));
  end

  function automatic logic [39:0] start_or_acc(input logic [FIRST_COPIES-1:0] first,
                                               input logic [39:0] start, input logic [39:0] acc);
    logic [39:0] result;
    for (int b = 0; b < 40; b++) result[b] = first[b / FIRST_SPAN] ? start[b] : acc[b];
    return result;
  endfunction

  always_ff @(posedge clk) begin
    product_i <= multiply(sample_i, digit_one, digit_two, digit_negative);
    product_q <= multiply(sample_q, digit_one, digit_two, digit_negative);
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // acc_start is added to the first product, so it must be presented one
  // cycle after operand_first.
  carry_save_t step_i;
  carry_save_t step_q;

  assign step_i = compress(start_or_acc(product_first_i, acc_start, acc_i), product_i.sum, product_i.carry);
  assign step_q = compress(start_or_acc(product_first_q, acc_start, acc_q), product_q.sum, product_q.carry);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc_i <= step_i.sum + step_i.carry;
      acc_q <= step_q.sum + step_q.carry;
    end
  end

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      acc_done      <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_last  <= operand_last;
      acc_done      <= product_valid & product_last;
    end
  end

endmodule
