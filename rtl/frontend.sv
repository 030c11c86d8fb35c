// ==========================================================================
// frontend.sv  Data path from the modulator to the half-band
// ==========================================================================

module frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  adc_data,
  input  logic         hop_strobe,
  input  logic         commit,
  input  logic [31:0]  stg_freq,
  input  logic [223:0] stg_off,
  input  logic [15:0]  stg_phase,
  input  logic [95:0]  stg_hb_coef,
  input  logic [3:0]   stg_iq_step,
  input  logic         stg_swap,
  input  logic [11:0]  w_new_i,
  input  logic [11:0]  w_new_q,
  output logic         strobe_q,
  output logic [18:0]  st_s1_i,
  output logic [18:0]  st_s1_q,
  output logic [27:0]  st_s2_i,
  output logic [27:0]  st_s2_q,
  output logic         st_blk_en,
  output logic [3:0]   st_iq_step,
  output logic [15:0]  st_blk_index,
  output logic         st_toggle,
  output logic         hb_valid,
  output logic         hb_first,
  output logic [15:0]  hb_i,
  output logic [15:0]  hb_q
);

  logic [63:0]      vec;
  logic             mark;
  logic             blk_first;
  logic             blk_last;
  logic [15:0]      blk_index;
  logic [7:0][8:0]  u_i;
  logic [7:0][8:0]  u_q;
  logic             u_mark;
  logic [7:0][8:0]  sine_size;
  logic [7:0]       sine_negative;
  logic [7:0][8:0]  cosine_size;
  logic [7:0]       cosine_negative;
  logic [7:0][14:0] y_i;
  logic [7:0][14:0] y_q;
  logic             y_mark;
  logic [17:0]      z_i;
  logic [17:0]      z_q;
  logic             z_mark;

  adc_input u_adc_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .hop_strobe (hop_strobe),
    .commit     (commit),
    .vec_q      (vec),
    .mark_q     (mark),
    .strobe_q   (strobe_q),
    .blk_first_q(blk_first),
    .blk_last_q (blk_last),
    .blk_index_q(blk_index)
  );

  iq_correct u_iq_correct (
    .clk         (clk),
    .rst_n       (rst_n),
    .vec         (vec),
    .mark        (mark),
    .blk_first   (blk_first),
    .blk_last    (blk_last),
    .blk_index   (blk_index),
    .w_new_i     (w_new_i),
    .w_new_q     (w_new_q),
    .stg_iq_step (stg_iq_step),
    .stg_swap    (stg_swap),
    .u_i         (u_i),
    .u_q         (u_q),
    .u_mark      (u_mark),
    .st_s1_i     (st_s1_i),
    .st_s1_q     (st_s1_q),
    .st_s2_i     (st_s2_i),
    .st_s2_q     (st_s2_q),
    .st_blk_en   (st_blk_en),
    .st_iq_step  (st_iq_step),
    .st_blk_index(st_blk_index),
    .st_toggle   (st_toggle)
  );

  nco u_nco (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit         (commit),
    .stg_freq       (stg_freq),
    .stg_off        (stg_off),
    .stg_phase      (stg_phase),
    .sine_size      (sine_size),
    .sine_negative  (sine_negative),
    .cosine_size    (cosine_size),
    .cosine_negative(cosine_negative)
  );

  mixer u_mixer (
    .clk            (clk),
    .rst_n          (rst_n),
    .u_i            (u_i),
    .u_q            (u_q),
    .u_mark         (u_mark),
    .sine_size      (sine_size),
    .sine_negative  (sine_negative),
    .cosine_size    (cosine_size),
    .cosine_negative(cosine_negative),
    .y_i            (y_i),
    .y_q            (y_q),
    .y_mark         (y_mark)
  );

  cic u_cic (
    .clk   (clk),
    .rst_n (rst_n),
    .y_i   (y_i),
    .y_q   (y_q),
    .y_mark(y_mark),
    .z_i   (z_i),
    .z_q   (z_q),
    .z_mark(z_mark)
  );

  halfband u_halfband (
    .clk        (clk),
    .rst_n      (rst_n),
    .z_i        (z_i),
    .z_q        (z_q),
    .z_mark     (z_mark),
    .stg_hb_coef(stg_hb_coef),
    .hb_valid   (hb_valid),
    .hb_first   (hb_first),
    .hb_i       (hb_i),
    .hb_q       (hb_q)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // The commit vector leaves the mixers five edges after the commit edge,
  // seven edges after the input register took the strobe.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) y_mark == $past(commit, 6))
    else $error("commit vector late or early at the mixer output");
  /* verilator lint_on SYNCASYNCNET */

endmodule
