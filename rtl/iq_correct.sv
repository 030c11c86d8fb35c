// ==========================================================================
// iq_correct.sv  Image correction of the eight lanes
// ==========================================================================

module iq_correct (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     vec,
  input  logic            mark,
  input  logic            blk_first,
  input  logic            blk_last,
  input  logic [15:0]     blk_index,
  input  logic [11:0]     w_new_i,
  input  logic [11:0]     w_new_q,
  input  logic [3:0]      stg_iq_step,
  input  logic            stg_swap,
  output logic [7:0][8:0] u_i,
  output logic [7:0][8:0] u_q,
  output logic            u_mark,
  output logic [18:0]     st_s1_i,
  output logic [18:0]     st_s1_q,
  output logic [27:0]     st_s2_i,
  output logic [27:0]     st_s2_q,
  output logic            st_blk_en,
  output logic [3:0]      st_iq_step,
  output logic [15:0]     st_blk_index,
  output logic            st_toggle
);

  logic [63:0]      held [2];
  logic [2:0]       mark_pipe;
  logic [2:0]       first_pipe;
  logic [2:0]       last_pipe;
  logic [14:0]      weight_i;
  logic [14:0]      weight_q;
  logic [4:0][14:0] multiple;
  logic [4:0][8:0]  low_multiple;
  logic [4:0][8:0]  high_multiple;

  // ------------------------------------------------------------------------
  // Input delay
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    held[0] <= vec;
    held[1] <= held[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pipe  <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      mark_pipe  <= {mark_pipe[1:0], mark};
      first_pipe <= {first_pipe[1:0], blk_first};
      last_pipe  <= {last_pipe[1:0], blk_last};
    end
  end

  assign u_mark = mark_pipe[2];

  // ------------------------------------------------------------------------
  // Weight of the block
  // ------------------------------------------------------------------------

  // u 512 = sum over the bits b of i and q of 2^b (R i_b + W_I q_b) + 256
  // on the I rail, and likewise on the Q rail, where R = W_R + 8192 folds in
  // the 16 v term and the top bit weighs -8. The multiples each bit pair can
  // select are stored less 264, and the top row enters inverted. The offsets
  // then add up to exactly the rounding 256, so no constant row is needed.
  assign weight_i = 15'($signed(w_new_i));
  assign weight_q = 15'($signed(w_new_q));

  assign multiple[0] = weight_i + 15'd7928;
  assign multiple[1] = weight_i + weight_q + 15'd7928;
  assign multiple[2] = 15'd7928 - weight_i;
  assign multiple[3] = 15'd7928 - weight_i + weight_q;
  assign multiple[4] = weight_q - 15'd264;

  // The sum is split at bit 9. The low bits of a vector are added one cycle
  // ahead of its high bits, so each half has its own copy of the multiples,
  // loaded as the first vector of a block reaches that half.
  for (genvar k = 0; k < 5; k++) begin : g_multiple
    always_ff @(posedge clk) begin
      if (blk_first)
        low_multiple[k] <= multiple[k][8:0];

      if (first_pipe[0])
        high_multiple[k] <= multiple[k][14:6];
    end
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0]      early_i;
    logic [3:0]      early_q;
    logic [3:0]      late_i;
    logic [3:0]      late_q;
    logic [3:0][8:0] low_i;
    logic [3:0][8:0] low_q;
    logic [3:0][8:0] high_i;
    logic [3:0][8:0] high_q;
    logic [1:0]      low_carry_i;
    logic [1:0]      low_carry_q;
    logic [1:0]      carry_i;
    logic [1:0]      carry_q;

    assign early_i = held[0][8*lane +: 4];
    assign early_q = held[0][8*lane+4 +: 4];
    assign late_i  = held[1][8*lane +: 4];
    assign late_q  = held[1][8*lane+4 +: 4];

    // rows of one bit pair, the low half from the early copy of the vector
    for (genvar b = 0; b < 4; b++) begin : g_bit
      always_comb begin
        case ({early_q[b], early_i[b]})
          2'b01:   low_i[b] = low_multiple[0];
          2'b10:   low_i[b] = low_multiple[4];
          2'b11:   low_i[b] = low_multiple[1];
          default: low_i[b] = 9'd248;
        endcase

        case ({early_q[b], early_i[b]})
          2'b01:   low_q[b] = low_multiple[4];
          2'b10:   low_q[b] = low_multiple[2];
          2'b11:   low_q[b] = low_multiple[3];
          default: low_q[b] = 9'd248;
        endcase

        case ({late_q[b], late_i[b]})
          2'b01:   high_i[b] = high_multiple[0];
          2'b10:   high_i[b] = high_multiple[4];
          2'b11:   high_i[b] = high_multiple[1];
          default: high_i[b] = 9'h1fb;
        endcase

        case ({late_q[b], late_i[b]})
          2'b01:   high_q[b] = high_multiple[4];
          2'b10:   high_q[b] = high_multiple[2];
          2'b11:   high_q[b] = high_multiple[3];
          default: high_q[b] = 9'h1fb;
        endcase
      end
    end

    // carry out of bits 8:0
    assign low_carry_i = 2'((11'(low_i[0]) + 11'({low_i[1][7:0], 1'b0}) + 11'({low_i[2][6:0], 2'b00}) + 11'({~low_i[3][5:0], 3'b000})) >> 9);
    assign low_carry_q = 2'((11'(low_q[0]) + 11'({low_q[1][7:0], 1'b0}) + 11'({low_q[2][6:0], 2'b00}) + 11'({~low_q[3][5:0], 3'b000})) >> 9);

    always_ff @(posedge clk) begin
      carry_i <= low_carry_i;
      carry_q <= low_carry_q;
    end

    // bits 17:9, which are u
    always_ff @(posedge clk) begin
      u_i[lane] <= 9'($signed(high_i[0][8:3])) + 9'($signed(high_i[1][8:2])) + 9'($signed(high_i[2][8:1])) + ~high_i[3] + 9'(carry_i);
      u_q[lane] <= 9'($signed(high_q[0][8:3])) + 9'($signed(high_q[1][8:2])) + 9'($signed(high_q[2][8:1])) + ~high_q[3] + 9'(carry_q);
    end
  end

  // ------------------------------------------------------------------------
  // Block statistics of lane 0
  // ------------------------------------------------------------------------

  iq_statistics u_statistics (
    .clk         (clk),
    .rst_n       (rst_n),
    .u_i         (u_i[0]),
    .u_q         (u_q[0]),
    .mark        (mark_pipe[2]),
    .first       (first_pipe[2]),
    .last        (last_pipe[2]),
    .blk_index   (blk_index),
    .stg_iq_step (stg_iq_step),
    .stg_swap    (stg_swap),
    .st_s1_i     (st_s1_i),
    .st_s1_q     (st_s1_q),
    .st_s2_i     (st_s2_i),
    .st_s2_q     (st_s2_q),
    .st_blk_en   (st_blk_en),
    .st_iq_step  (st_iq_step),
    .st_blk_index(st_blk_index),
    .st_toggle   (st_toggle)
  );

endmodule
