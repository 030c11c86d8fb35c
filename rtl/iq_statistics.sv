// ==========================================================================
// iq_statistics.sv  Lane-0 block sums for the weight loop
// ==========================================================================

module iq_statistics (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  u_i,
  input  logic [8:0]  u_q,
  input  logic        mark,
  input  logic        first,
  input  logic        last,
  input  logic [15:0] blk_index,
  input  logic [3:0]  stg_iq_step,
  input  logic        stg_swap,
  output logic [18:0] st_s1_i,
  output logic [18:0] st_s1_q,
  output logic [27:0] st_s2_i,
  output logic [27:0] st_s2_q,
  output logic        st_blk_en,
  output logic [3:0]  st_iq_step,
  output logic [15:0] st_blk_index,
  output logic        st_toggle
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]   mark_pipe;
  logic [DEPTH-1:0]   first_pipe;
  logic [DEPTH-1:0]   last_pipe;

  logic signed [8:0]  sample_i [3];
  logic signed [8:0]  sample_q [3];
  logic signed [9:0]  plus;
  logic signed [9:0]  minus;
  logic signed [14:0] real_low;
  logic signed [14:0] real_high;
  logic signed [13:0] imag_low;
  logic signed [12:0] imag_high;
  logic signed [19:0] term_re;
  logic signed [19:0] term_im;

  logic signed [18:0] sum1_i;
  logic signed [18:0] sum1_q;
  logic [13:0]        sum2_re_low;
  logic [13:0]        sum2_im_low;
  logic               carry_re;
  logic               carry_im;
  logic [5:0]         upper_re;
  logic [5:0]         upper_im;
  logic [13:0]        sum2_re_high;
  logic [13:0]        sum2_im_high;
  logic [14:0]        next_re_low;
  logic [14:0]        next_im_low;
  logic [13:0]        next_re_high;
  logic [13:0]        next_im_high;

  logic               loop_enabled;
  logic [3:0]         iq_step;
  logic               enabled_now;
  logic [3:0]         step_now;
  logic               block_enabled;
  logic [15:0]        block_index;

  // ------------------------------------------------------------------------
  // Squares
  // ------------------------------------------------------------------------

  // u^2 is formed as (u_I + u_Q)(u_I - u_Q) + j 2 u_I u_Q, two products
  // split at bit 5 so that each stage holds one short multiply or add.
  always_ff @(posedge clk) begin
    plus        <= 10'($signed(u_i)) + 10'($signed(u_q));
    minus       <= 10'($signed(u_i)) - 10'($signed(u_q));
    sample_i[0] <= u_i;
    sample_q[0] <= u_q;
  end

  always_ff @(posedge clk) begin
    real_low    <= 15'(plus) * 15'($signed({1'b0, minus[4:0]}));
    real_high   <= 15'(plus) * 15'($signed(minus[9:5]));
    imag_low    <= 14'(sample_i[0]) * 14'($signed({1'b0, sample_q[0][4:0]}));
    imag_high   <= 13'(sample_i[0]) * 13'($signed(sample_q[0][8:5]));
    sample_i[1] <= sample_i[0];
    sample_q[1] <= sample_q[0];
  end

  always_ff @(posedge clk) begin
    term_re     <= 20'(real_low) + (20'(real_high) <<< 5);
    term_im     <= (20'(imag_low) + (20'(imag_high) <<< 5)) <<< 1;
    sample_i[2] <= sample_i[1];
    sample_q[2] <= sample_q[1];
  end

  // ------------------------------------------------------------------------
  // Accumulation
  // ------------------------------------------------------------------------

  // The 28-bit sums of squares add their upper half one cycle after the
  // lower half, which keeps each carry chain at 14 bits.
  assign next_re_low = (first_pipe[2] ? 15'd0 : {1'b0, sum2_re_low}) + {1'b0, term_re[13:0]};
  assign next_im_low = (first_pipe[2] ? 15'd0 : {1'b0, sum2_im_low}) + {1'b0, term_im[13:0]};

  always_ff @(posedge clk) begin
    sum1_i      <= (first_pipe[2] ? 19'sd0 : sum1_i) + 19'(sample_i[2]);
    sum1_q      <= (first_pipe[2] ? 19'sd0 : sum1_q) + 19'(sample_q[2]);
    sum2_re_low <= next_re_low[13:0];
    sum2_im_low <= next_im_low[13:0];
    carry_re    <= next_re_low[14];
    carry_im    <= next_im_low[14];
    upper_re    <= term_re[19:14];
    upper_im    <= term_im[19:14];
  end

  assign next_re_high = (first_pipe[3] ? 14'd0 : sum2_re_high) + {{8{upper_re[5]}}, upper_re} + 14'(carry_re);
  assign next_im_high = (first_pipe[3] ? 14'd0 : sum2_im_high) + {{8{upper_im[5]}}, upper_im} + 14'(carry_im);

  always_ff @(posedge clk) begin
    sum2_re_high <= next_re_high;
    sum2_im_high <= next_im_high;
  end

  // ------------------------------------------------------------------------
  // Loop settings by vector
  // ------------------------------------------------------------------------

  assign enabled_now = loop_enabled | (mark_pipe[3] & stg_swap);
  assign step_now    = mark_pipe[3] ? stg_iq_step : iq_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pipe    <= '0;
      first_pipe   <= '0;
      last_pipe    <= '0;
      loop_enabled <= 1'b0;
      iq_step      <= 4'd0;
      st_toggle    <= 1'b0;
    end else begin
      mark_pipe    <= {mark_pipe[DEPTH-2:0], mark};
      first_pipe   <= {first_pipe[DEPTH-2:0], first};
      last_pipe    <= {last_pipe[DEPTH-2:0], last};
      loop_enabled <= enabled_now;
      iq_step      <= step_now;

      if (last_pipe[3])
        st_toggle <= ~st_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Hold registers
  // ------------------------------------------------------------------------

  // blk_index still names this block when its first vector gets here.
  always_ff @(posedge clk) begin
    if (first_pipe[3]) begin
      block_enabled <= enabled_now;
      block_index   <= blk_index;
    end

    if (last_pipe[3]) begin
      st_s1_i      <= sum1_i;
      st_s1_q      <= sum1_q;
      st_s2_i      <= {next_re_high, sum2_re_low};
      st_s2_q      <= {next_im_high, sum2_im_low};
      st_blk_en    <= block_enabled;
      st_iq_step   <= step_now;
      st_blk_index <= block_index;
    end
  end

endmodule
