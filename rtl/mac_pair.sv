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
  output logic signed [39:0] acc_i,
  output logic signed [39:0] acc_q,
  output logic               acc_done
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each 16 x 16 product is split on the sample's byte boundary so that the
  // first stage holds two 16 x 8 products and the second adds them.
  logic signed [23:0] coef_wide;
  logic signed [23:0] high_i;
  logic signed [23:0] high_q;
  logic signed [23:0] low_i;
  logic signed [23:0] low_q;
  logic signed [23:0] partial_high_i;
  logic signed [23:0] partial_high_q;
  logic signed [23:0] partial_low_i;
  logic signed [23:0] partial_low_q;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;

  assign coef_wide = 24'(coef);
  assign high_i    = 24'(signed'(sample_i[15:8]));
  assign high_q    = 24'(signed'(sample_q[15:8]));
  assign low_i     = {16'h0000, sample_i[7:0]};
  assign low_q     = {16'h0000, sample_q[7:0]};

  always_ff @(posedge clk) begin
    partial_high_i <= coef_wide * high_i;
    partial_high_q <= coef_wide * high_q;
    partial_low_i  <= coef_wide * low_i;
    partial_low_q  <= coef_wide * low_q;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk) begin
    product_i <= (32'(partial_high_i) <<< 8) + 32'(partial_low_i);
    product_q <= (32'(partial_high_q) <<< 8) + 32'(partial_low_q);
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        acc_i <= 40'(product_i);
        acc_q <= 40'(product_q);
      end else begin
        acc_i <= acc_i + 40'(product_i);
        acc_q <= acc_q + 40'(product_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      acc_done      <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last  <= operand_last;
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last  <= partial_last;
      acc_done      <= product_valid & product_last;
    end
  end

endmodule
