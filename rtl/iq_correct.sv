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

  logic [63:0]        held [2];
  logic [2:0]         mark_pipe;
  logic [2:0]         first_pipe;
  logic [2:0]         last_pipe;
  logic [13:0]        weight_i;
  logic [13:0]        weight_q;
  logic [13:0]        real_term;
  logic [13:0]        real_both;
  logic [13:0]        imag_term;
  logic [13:0]        imag_both;
  logic signed [12:0] imag_weight;

  // ------------------------------------------------------------------------
  // Input delay
  // ------------------------------------------------------------------------

  // The raw vector waits here, where it is narrowest, so that u meets the
  // sine and cosine of its own vector at the mixers.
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
  // The multiples are loaded as the first vector of a block enters the
  // multiply stage.
  assign weight_i = 14'($signed(w_new_i));
  assign weight_q = 14'($signed(w_new_q));

  always_ff @(posedge clk) begin
    if (first_pipe[0]) begin
      real_term   <= weight_i + 14'd7928;
      real_both   <= weight_i + weight_q + 14'd7928;
      imag_term   <= 14'd7928 - weight_i;
      imag_both   <= 14'd7928 - weight_i + weight_q;
      imag_weight <= 13'($signed(w_new_q)) - 13'sd264;
    end
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0]               in_i;
    logic [3:0]               in_q;
    logic [3:0][14:0]         row_i;
    logic [3:0][14:0]         row_q;
    logic signed [17:0]       total_i;
    logic signed [17:0]       total_q;

    assign in_i = held[1][8*lane +: 4];
    assign in_q = held[1][8*lane+4 +: 4];

    for (genvar b = 0; b < 4; b++) begin : g_bit
      always_comb begin
        case ({in_q[b], in_i[b]})
          2'b01:   row_i[b] = {1'b0, real_term};
          2'b10:   row_i[b] = 15'(imag_weight);
          2'b11:   row_i[b] = {1'b0, real_both};
          default: row_i[b] = -15'sd264;
        endcase

        case ({in_q[b], in_i[b]})
          2'b01:   row_q[b] = 15'(imag_weight);
          2'b10:   row_q[b] = {1'b0, imag_term};
          2'b11:   row_q[b] = {1'b0, imag_both};
          default: row_q[b] = -15'sd264;
        endcase
      end
    end

    assign total_i = 18'($signed(row_i[0])) + (18'($signed(row_i[1])) <<< 1) + (18'($signed(row_i[2])) <<< 2) + (18'($signed(~row_i[3])) <<< 3);
    assign total_q = 18'($signed(row_q[0])) + (18'($signed(row_q[1])) <<< 1) + (18'($signed(row_q[2])) <<< 2) + (18'($signed(~row_q[3])) <<< 3);

    always_ff @(posedge clk) begin
      u_i[lane] <= 9'(total_i >>> 9);
      u_q[lane] <= 9'(total_q >>> 9);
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
