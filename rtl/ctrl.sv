// ==========================================================================
// ctrl.sv  Ring node, configuration and hop commit
// ==========================================================================

module ctrl #(
  parameter int NUM_PAIRS = 3
) (
  input  logic         clk_ring,
  input  logic         clk_adc,
  input  logic         clk_dec,
  input  logic         ring_rst_n,
  input  logic         adc_rst_n,
  input  logic         rst_adc_n,
  input  logic         rst_adc_clocked_n,
  input  logic         rst_dec_n,
  input  logic         rst_dec_clocked_n,
  input  logic         scan_mode,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         strobe_q,
  output logic         commit,
  output logic [31:0]  stg_freq,
  output logic [223:0] stg_off,
  output logic [15:0]  stg_phase,
  output logic [4:0]   stg_decim,
  output logic [4:0]   stg_shift,
  output logic [3:0]   stg_dc_step,
  output logic [3:0]   stg_iq_step,
  output logic [95:0]  stg_hb_coef,
  output logic         stg_swap,

  input  logic         cfg_taken,
  input  logic         active_bank,
  input  logic         out_en,
  output logic         cw_valid,
  output logic         cw_read,
  output logic [1:0]   cw_lane,
  output logic [7:0]   cw_word,
  output logic [15:0]  cw_data,
  input  logic         rb_valid,
  input  logic [15:0]  rb_data,

  input  logic [31:0]  dc_e_i,
  input  logic [31:0]  dc_e_q,
  input  logic [11:0]  w_new_i,
  input  logic [11:0]  w_new_q,
  input  logic [15:0]  w_block,
  input  logic [15:0]  out_count
);

  logic        rst_ring_n;
  logic        rst_ring_clocked_n;
  logic        ring_clear_n;
  logic        adc_clear_n;
  logic        ring_clear_adc_n;
  logic        ring_clear_dec_n;

  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [15:0] req_data;
  logic [15:0] resp_data;

  logic [31:0] freq;
  logic [15:0] phase;
  logic [4:0]  decim;
  logic [4:0]  shift;
  logic [3:0]  dc_step;
  logic [3:0]  iq_step;
  logic [95:0] hb_coef;
  logic        swap;

  logic        push;
  logic        push_read;
  logic [9:0]  push_addr;
  logic [15:0] push_data;
  logic        arm_set;
  logic        snap_set;
  logic        fifo_full;
  logic        armed;
  logic        rb_pending;
  logic        rb_ready;
  logic [15:0] rb_word;
  logic        snap_pending;
  logic        snap_ready;
  logic [95:0] snap_word;
  logic        ring_bank;
  logic        ring_out_en;
  logic [7:0]  ring_commit_count;
  logic [7:0]  ring_ignored_count;

  logic        arm_level;
  logic        fifo_empty;
  logic        arm_ack;
  logic        cfg_busy;
  logic [7:0]  commit_count;
  logic [7:0]  ignored_count;

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------
  reset_sync #(
    .CLOCKED_OUTPUT (1'b1)
  ) u_ring_reset (
    .clk           (clk_ring),
    .rst_n_in      (ring_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (rst_ring_n),
    .rst_n_clocked (rst_ring_clocked_n)
  );

  reset_level_sync u_ring_clear (
    .clk       (clk_ring),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_clear_n)
  );

  reset_level_sync u_adc_clear (
    .clk       (clk_ring),
    .rst_n_in  (adc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (adc_clear_n)
  );

  reset_level_sync u_ring_clear_adc (
    .clk       (clk_adc),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_clear_adc_n)
  );

  reset_level_sync u_ring_clear_dec (
    .clk       (clk_dec),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_clear_dec_n)
  );

  // ------------------------------------------------------------------------
  // clk_ring units
  // ------------------------------------------------------------------------
  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .rst_clocked_n  (rst_ring_clocked_n),
    .clear_n        (ring_clear_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .resp_data      (resp_data)
  );

  cfg_regs #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_cfg_regs (
    .clk           (clk_ring),
    .rst_clocked_n (rst_ring_clocked_n),
    .scan_mode     (scan_mode),
    .adc_clear_n   (adc_clear_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .resp_data     (resp_data),
    .freq          (freq),
    .phase         (phase),
    .decim         (decim),
    .shift         (shift),
    .dc_step       (dc_step),
    .iq_step       (iq_step),
    .hb_coef       (hb_coef),
    .swap          (swap),
    .push          (push),
    .push_read     (push_read),
    .push_addr     (push_addr),
    .push_data     (push_data),
    .arm_set       (arm_set),
    .snap_set      (snap_set),
    .fifo_full     (fifo_full),
    .armed         (armed),
    .rb_pending    (rb_pending),
    .rb_ready      (rb_ready),
    .rb_word       (rb_word),
    .snap_pending  (snap_pending),
    .snap_ready    (snap_ready),
    .snap_word     (snap_word),
    .bank          (ring_bank),
    .out_en        (ring_out_en),
    .commit_count  (ring_commit_count),
    .ignored_count (ring_ignored_count)
  );

  // ------------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------------
  cfg_sync u_cfg_sync (
    .clk_ring           (clk_ring),
    .rst_ring_clocked_n (rst_ring_clocked_n),
    .ring_clear_n       (ring_clear_n),
    .adc_clear_n        (adc_clear_n),
    .clk_adc            (clk_adc),
    .rst_adc_n          (rst_adc_n),
    .ring_clear_adc_n   (ring_clear_adc_n),
    .rst_adc_clocked_n  (rst_adc_clocked_n),
    .clk_dec            (clk_dec),
    .rst_dec_n          (rst_dec_n),
    .rst_dec_clocked_n  (rst_dec_clocked_n),
    .ring_clear_dec_n   (ring_clear_dec_n),
    .push               (push),
    .push_read          (push_read),
    .push_addr          (push_addr),
    .push_data          (push_data),
    .arm_set            (arm_set),
    .snap_set           (snap_set),
    .fifo_full          (fifo_full),
    .armed              (armed),
    .rb_pending         (rb_pending),
    .rb_ready           (rb_ready),
    .rb_word            (rb_word),
    .snap_pending       (snap_pending),
    .snap_ready         (snap_ready),
    .snap_word          (snap_word),
    .ring_bank          (ring_bank),
    .ring_out_en        (ring_out_en),
    .ring_commit_count  (ring_commit_count),
    .ring_ignored_count (ring_ignored_count),
    .arm_level          (arm_level),
    .fifo_empty         (fifo_empty),
    .arm_ack            (arm_ack),
    .cfg_busy           (cfg_busy),
    .commit             (commit),
    .commit_count       (commit_count),
    .ignored_count      (ignored_count),
    .active_bank        (active_bank),
    .out_en             (out_en),
    .cw_valid           (cw_valid),
    .cw_read            (cw_read),
    .cw_lane            (cw_lane),
    .cw_word            (cw_word),
    .cw_data            (cw_data),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data),
    .dc_e_i             (dc_e_i),
    .dc_e_q             (dc_e_q),
    .w_new_i            (w_new_i),
    .w_new_q            (w_new_q),
    .w_block            (w_block),
    .out_count          (out_count)
  );

  // ------------------------------------------------------------------------
  // clk_adc commit
  // ------------------------------------------------------------------------
  hop_ctrl u_hop_ctrl (
    .clk           (clk_adc),
    .rst_n         (rst_adc_n),
    .rst_clocked_n (rst_adc_clocked_n),
    .ring_clear_n  (ring_clear_adc_n),
    .arm_level     (arm_level),
    .fifo_empty    (fifo_empty),
    .freq          (freq),
    .phase         (phase),
    .decim         (decim),
    .shift         (shift),
    .dc_step       (dc_step),
    .iq_step       (iq_step),
    .hb_coef       (hb_coef),
    .swap          (swap),
    .strobe_q      (strobe_q),
    .cfg_taken     (cfg_taken),
    .commit        (commit),
    .stg_freq      (stg_freq),
    .stg_off       (stg_off),
    .stg_phase     (stg_phase),
    .stg_decim     (stg_decim),
    .stg_shift     (stg_shift),
    .stg_dc_step   (stg_dc_step),
    .stg_iq_step   (stg_iq_step),
    .stg_hb_coef   (stg_hb_coef),
    .stg_swap      (stg_swap),
    .commit_count  (commit_count),
    .ignored_count (ignored_count),
    .cfg_busy      (cfg_busy),
    .arm_ack       (arm_ack)
  );

endmodule
