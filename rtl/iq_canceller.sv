// ==========================================================================
// iq_canceller.sv  Block weight update for the I/Q correction
// ==========================================================================

module iq_canceller (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_clocked_n,
  input  logic signed [18:0] st_s1_i,
  input  logic signed [18:0] st_s1_q,
  input  logic signed [27:0] st_s2_i,
  input  logic signed [27:0] st_s2_q,
  input  logic               st_blk_en,
  input  logic        [3:0]  st_iq_step,
  input  logic        [15:0] st_blk_index,
  input  logic               st_toggle,
  output logic signed [11:0] w_new_i,
  output logic signed [11:0] w_new_q,
  output logic        [15:0] w_block
);

  // ------------------------------------------------------------------------
  // Sequence steps
  // ------------------------------------------------------------------------
  // Each product is loaded at its step and shifted on the 19 steps after it.
  localparam logic [6:0] LOAD_SQUARE_I = 7'd0;
  localparam logic [6:0] LOAD_SQUARE_Q = 7'd20;
  localparam logic [6:0] LOAD_CROSS    = 7'd40;
  localparam logic [6:0] STORE_CROSS   = 7'd60;
  localparam logic [6:0] COVARIANCE    = 7'd61;
  localparam logic [6:0] UPDATE        = 7'd62;

  logic               toggle_sample;
  logic               toggle_last;
  logic               start;

  logic signed [18:0] sum1_i;
  logic signed [18:0] sum1_q;
  logic signed [27:0] sum2_i;
  logic signed [27:0] sum2_q;
  logic               block_enable;
  logic        [3:0]  step_shift;
  logic        [15:0] block_index;

  logic               busy;
  logic        [6:0]  step;

  logic        [18:0] magnitude_i;
  logic        [18:0] magnitude_q;
  logic        [18:0] multiplicand_next;
  logic        [18:0] multiplier_next;
  logic               load;
  logic               shift;
  logic        [18:0] multiplicand;
  logic        [37:0] product;
  logic        [19:0] partial;

  logic        [37:0] square_i;
  logic signed [38:0] square_difference;
  logic signed [38:0] cross_product;
  logic signed [39:0] cross_doubled;
  logic signed [20:0] moment_i;
  logic signed [20:0] moment_q;
  logic signed [20:0] covariance_i;
  logic signed [20:0] covariance_q;
  logic signed [20:0] correction_i;
  logic signed [20:0] correction_q;
  logic signed [21:0] update_i;
  logic signed [21:0] update_q;

  function automatic logic signed [11:0] clamp12(input logic signed [21:0] value);
    if (value > 22'sd2047) begin
      return 12'sd2047;
    end
    if (value < -22'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // ------------------------------------------------------------------------
  // Statistics arrival
  // ------------------------------------------------------------------------
  // The statistics come from clk_adc, which is synchronous to this clock, so
  // the toggle is taken by a plain register and the held words are read
  // directly one cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_sample <= 1'b0;
      toggle_last   <= 1'b0;
    end else begin
      toggle_sample <= st_toggle;
      toggle_last   <= toggle_sample;
    end
  end

  assign start = toggle_sample ^ toggle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1_i       <= '0;
      sum1_q       <= '0;
      sum2_i       <= '0;
      sum2_q       <= '0;
      block_enable <= 1'b0;
      step_shift   <= '0;
      block_index  <= '0;
    end else if (start) begin
      sum1_i       <= st_s1_i;
      sum1_q       <= st_s1_q;
      sum2_i       <= st_s2_i;
      sum2_q       <= st_s2_q;
      block_enable <= st_blk_en;
      step_shift   <= st_iq_step;
      block_index  <= st_blk_index;
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != UPDATE);
      step <= step + 7'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Serial multiplier
  // ------------------------------------------------------------------------
  assign magnitude_i = sum1_i[18] ? 19'(-sum1_i) : 19'(sum1_i);
  assign magnitude_q = sum1_q[18] ? 19'(-sum1_q) : 19'(sum1_q);

  always_comb begin
    multiplicand_next = magnitude_i;
    multiplier_next   = magnitude_i;
    if (step == LOAD_SQUARE_Q) begin
      multiplicand_next = magnitude_q;
      multiplier_next   = magnitude_q;
    end
    if (step == LOAD_CROSS) begin
      multiplier_next = magnitude_q;
    end
  end

  assign load    = busy && (step == LOAD_SQUARE_I || step == LOAD_SQUARE_Q || step == LOAD_CROSS);
  assign shift   = busy && !load && step < STORE_CROSS;
  assign partial = {1'b0, product[37:19]} + (product[0] ? {1'b0, multiplicand} : 20'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      product      <= '0;
    end else if (load) begin
      multiplicand <= multiplicand_next;
      product      <= {19'd0, multiplier_next};
    end else if (shift) begin
      product <= {partial, product[18:1]};
    end
  end

  // ------------------------------------------------------------------------
  // Second moment and weight
  // ------------------------------------------------------------------------
  assign square_difference = $signed({1'b0, square_i}) - $signed({1'b0, product});
  assign cross_product     = (sum1_i[18] ^ sum1_q[18]) ? -$signed({1'b0, product}) : $signed({1'b0, product});
  assign cross_doubled     = {cross_product, 1'b0};

  assign correction_i = covariance_i >>> step_shift;
  assign correction_q = covariance_q >>> step_shift;
  assign update_i     = 22'(w_new_i) - 22'(correction_i);
  assign update_q     = 22'(w_new_q) - 22'(correction_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i     <= '0;
      moment_i     <= '0;
      moment_q     <= '0;
      covariance_i <= '0;
      covariance_q <= '0;
    end else if (busy) begin
      if (step == LOAD_SQUARE_Q) begin
        square_i <= product;
      end

      if (step == LOAD_CROSS) begin
        moment_i <= 21'(square_difference >>> 20);
      end

      if (step == STORE_CROSS) begin
        moment_q <= 21'(cross_doubled >>> 20);
      end

      if (step == COVARIANCE) begin
        covariance_i <= 21'(sum2_i >>> 10) - moment_i;
        covariance_q <= 21'(sum2_q >>> 10) - moment_q;
      end
    end
  end

  // The weights and their block are the snapshot's loop state, so they
  // clear through the reset taken at a clock edge.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      w_new_i <= '0;
      w_new_q <= '0;
      w_block <= '0;
    end else if (busy && step == UPDATE) begin
      if (block_enable && step_shift != 4'd0) begin
        w_new_i <= clamp12(update_i);
        w_new_q <= clamp12(update_q);
      end
      w_block <= block_index + 16'd2;
    end
  end

endmodule
