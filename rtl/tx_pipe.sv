// ==========================================================================
// tx_pipe.sv  Two-stage TX sample bus pass-through
// ==========================================================================

module tx_pipe (
  input  logic        clk,
  input  logic        tx_rst_n,
  input  logic        scan_mode,
  input  logic [96:0] tx_in,
  output logic [96:0] tx_out
);

  logic        reset_n;
  logic        clear_n;
  logic        pass;
  logic [95:0] tx_stage1_data;
  logic        tx_stage1_valid;
  logic [95:0] tx_stage2_data;
  logic        tx_stage2_valid;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  reset_level_sync u_reset_level (
    .clk       (clk),
    .rst_n_in  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clear_n)
  );

  // The valid flops have no asynchronous reset, so a word on tx_out is never
  // cut short. reset_n falls with tx_rst_n and clears both stages at the next
  // edge, clear_n holds the clear once the reset has been seen at two edges.
  assign pass = reset_n & clear_n;

  // Data bits carry no reset
  always_ff @(posedge clk) begin
    tx_stage1_data <= tx_in[95:0];
    tx_stage2_data <= tx_stage1_data;
  end

  always_ff @(posedge clk) begin
    tx_stage1_valid <= tx_in[96] & pass;
    tx_stage2_valid <= tx_stage1_valid & pass;
  end

  assign tx_out = {tx_stage2_valid, tx_stage2_data};

endmodule
