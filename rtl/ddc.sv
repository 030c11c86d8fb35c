// ==========================================================================
// ddc.sv  Rainbowfish-DDC block top level
// ==========================================================================

module ddc (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic [63:0] adc_data,
  input  logic        hop_strobe,

  output logic        bb_clk,
  output logic [15:0] bb_i,
  output logic [15:0] bb_q,
  output logic        bb_valid,

  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        clk_tx,
  input  logic        tx_rst_n,
  input  logic [96:0] tx_in,
  output logic [96:0] tx_out,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         clk_adc_root;
  logic         clk_ring_root;
  logic         clk_tx_root;
  logic         clk_half;
  logic         clk_dec;
  logic         rst_adc_n;
  logic         rst_adc_clocked_n;
  logic         rst_dec_n;
  logic         rst_dec_clocked_n;

  logic         commit;
  logic [31:0]  stg_freq;
  logic [223:0] stg_off;
  logic [15:0]  stg_phase;
  logic [4:0]   stg_decim;
  logic [4:0]   stg_shift;
  logic [3:0]   stg_dc_step;
  logic [3:0]   stg_iq_step;
  logic [95:0]  stg_hb_coef;
  logic         stg_swap;

  logic         strobe_q;
  logic [18:0]  st_s1_i;
  logic [18:0]  st_s1_q;
  logic [27:0]  st_s2_i;
  logic [27:0]  st_s2_q;
  logic         st_blk_en;
  logic [3:0]   st_iq_step;
  logic [15:0]  st_blk_index;
  logic         st_toggle;
  logic [11:0]  w_new_i;
  logic [11:0]  w_new_q;
  logic [15:0]  w_block;

  logic         hb_valid;
  logic         hb_first;
  logic [15:0]  hb_i;
  logic [15:0]  hb_q;

  logic         cfg_taken;
  logic         out_en;
  logic         active_bank;
  logic         cw_valid;
  logic         cw_read;
  logic [1:0]   cw_lane;
  logic [7:0]   cw_word;
  logic [15:0]  cw_data;
  logic         rb_valid;
  logic [15:0]  rb_data;

  logic [15:0]  fo_i;
  logic [15:0]  fo_q;
  logic [3:0]   fo_dc_step;
  logic         fo_toggle;

  logic [31:0]  dc_e_i;
  logic [31:0]  dc_e_q;
  logic [15:0]  out_count;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         out_valid;

  // ------------------------------------------------------------------------
  // Clock roots
  // ------------------------------------------------------------------------
  clk_mux u_clk_adc_mux (
    .clk0    (clk_adc),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_adc_root)
  );

  clk_mux u_clk_ring_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_ring_root)
  );

  clk_mux u_clk_tx_mux (
    .clk0    (clk_tx),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_tx_root)
  );

  clk_div2 u_clk_div2 (
    .clk_in  (clk_adc_root),
    .clk_out (clk_half)
  );

  clk_mux u_clk_dec_mux (
    .clk0    (clk_half),
    .clk1    (clk_adc_root),
    .sel     (scan_mode),
    .clk_out (clk_dec)
  );

  assign bb_clk = clk_dec;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  // The clk_ring and clk_tx synchronizers sit inside ctrl and tx_pipe.
  reset_sync #(
    .CLOCKED_OUTPUT (1'b1)
  ) u_reset_adc (
    .clk           (clk_adc_root),
    .rst_n_in      (adc_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (rst_adc_n),
    .rst_n_clocked (rst_adc_clocked_n)
  );

  reset_sync #(
    .CLOCKED_OUTPUT (1'b1)
  ) u_reset_dec (
    .clk           (clk_dec),
    .rst_n_in      (adc_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (rst_dec_n),
    .rst_n_clocked (rst_dec_clocked_n)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  // The flow stitches the chains and reconnects scan_in and scan_out, so
  // scan_out is only tied low here.
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------------
  // clk_adc data path
  // ------------------------------------------------------------------------
  frontend u_frontend (
    .clk          (clk_adc_root),
    .rst_n        (rst_adc_n),
    .adc_data     (adc_data),
    .hop_strobe   (hop_strobe),
    .commit       (commit),
    .stg_freq     (stg_freq),
    .stg_off      (stg_off),
    .stg_phase    (stg_phase),
    .stg_hb_coef  (stg_hb_coef),
    .stg_iq_step  (stg_iq_step),
    .stg_swap     (stg_swap),
    .w_new_i      (w_new_i),
    .w_new_q      (w_new_q),
    .strobe_q     (strobe_q),
    .st_s1_i      (st_s1_i),
    .st_s1_q      (st_s1_q),
    .st_s2_i      (st_s2_i),
    .st_s2_q      (st_s2_q),
    .st_blk_en    (st_blk_en),
    .st_iq_step   (st_iq_step),
    .st_blk_index (st_blk_index),
    .st_toggle    (st_toggle),
    .hb_valid     (hb_valid),
    .hb_first     (hb_first),
    .hb_i         (hb_i),
    .hb_q         (hb_q)
  );

  chfilt u_chfilt (
    .clk           (clk_adc_root),
    .rst_n         (rst_adc_n),
    .rst_clocked_n (rst_adc_clocked_n),
    .scan_en       (scan_en),
    .hb_valid      (hb_valid),
    .hb_first      (hb_first),
    .hb_i          (hb_i),
    .hb_q          (hb_q),
    .stg_decim     (stg_decim),
    .stg_shift     (stg_shift),
    .stg_dc_step   (stg_dc_step),
    .stg_swap      (stg_swap),
    .cfg_taken     (cfg_taken),
    .out_en        (out_en),
    .active_bank   (active_bank),
    .cw_valid      (cw_valid),
    .cw_read       (cw_read),
    .cw_lane       (cw_lane),
    .cw_word       (cw_word),
    .cw_data       (cw_data),
    .rb_valid      (rb_valid),
    .rb_data       (rb_data),
    .fo_i          (fo_i),
    .fo_q          (fo_q),
    .fo_dc_step    (fo_dc_step),
    .fo_toggle     (fo_toggle)
  );

  // ------------------------------------------------------------------------
  // Ring, configuration and commit
  // ------------------------------------------------------------------------
  ctrl u_ctrl (
    .clk_ring          (clk_ring_root),
    .clk_adc           (clk_adc_root),
    .clk_dec           (clk_dec),
    .ring_rst_n        (ring_rst_n),
    .adc_rst_n         (adc_rst_n),
    .rst_adc_n         (rst_adc_n),
    .rst_adc_clocked_n (rst_adc_clocked_n),
    .rst_dec_n         (rst_dec_n),
    .rst_dec_clocked_n (rst_dec_clocked_n),
    .scan_mode         (scan_mode),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .strobe_q          (strobe_q),
    .commit            (commit),
    .stg_freq          (stg_freq),
    .stg_off           (stg_off),
    .stg_phase         (stg_phase),
    .stg_decim         (stg_decim),
    .stg_shift         (stg_shift),
    .stg_dc_step       (stg_dc_step),
    .stg_iq_step       (stg_iq_step),
    .stg_hb_coef       (stg_hb_coef),
    .stg_swap          (stg_swap),
    .cfg_taken         (cfg_taken),
    .active_bank       (active_bank),
    .out_en            (out_en),
    .cw_valid          (cw_valid),
    .cw_read           (cw_read),
    .cw_lane           (cw_lane),
    .cw_word           (cw_word),
    .cw_data           (cw_data),
    .rb_valid          (rb_valid),
    .rb_data           (rb_data),
    .dc_e_i            (dc_e_i),
    .dc_e_q            (dc_e_q),
    .w_new_i           (w_new_i),
    .w_new_q           (w_new_q),
    .w_block           (w_block),
    .out_count         (out_count)
  );

  // ------------------------------------------------------------------------
  // clk_dec loops and output
  // ------------------------------------------------------------------------
  iq_canceller u_iq_canceller (
    .clk           (clk_dec),
    .rst_n         (rst_dec_n),
    .rst_clocked_n (rst_dec_clocked_n),
    .st_s1_i       (st_s1_i),
    .st_s1_q       (st_s1_q),
    .st_s2_i       (st_s2_i),
    .st_s2_q       (st_s2_q),
    .st_blk_en     (st_blk_en),
    .st_iq_step    (st_iq_step),
    .st_blk_index  (st_blk_index),
    .st_toggle     (st_toggle),
    .w_new_i       (w_new_i),
    .w_new_q       (w_new_q),
    .w_block       (w_block)
  );

  dc_loop u_dc_loop (
    .clk           (clk_dec),
    .rst_n         (rst_dec_n),
    .rst_clocked_n (rst_dec_clocked_n),
    .scan_mode     (scan_mode),
    .fo_i          (fo_i),
    .fo_q          (fo_q),
    .fo_dc_step    (fo_dc_step),
    .fo_toggle     (fo_toggle),
    .dc_e_i        (dc_e_i),
    .dc_e_q        (dc_e_q),
    .out_count     (out_count),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid)
  );

  bb_output u_bb_output (
    .clk       (clk_dec),
    .rst_n     (rst_dec_n),
    .adc_rst_n (adc_rst_n),
    .scan_mode (scan_mode),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_valid (out_valid),
    .bb_i      (bb_i),
    .bb_q      (bb_q),
    .bb_valid  (bb_valid)
  );

  // ------------------------------------------------------------------------
  // TX pass-through
  // ------------------------------------------------------------------------
  tx_pipe u_tx_pipe (
    .clk       (clk_tx_root),
    .tx_rst_n  (tx_rst_n),
    .scan_mode (scan_mode),
    .tx_in     (tx_in),
    .tx_out    (tx_out)
  );

endmodule
