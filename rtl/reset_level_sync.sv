// ==========================================================================
// reset_level_sync.sv  Reset level synchronizer for synchronous clears
// ==========================================================================

module reset_level_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // No asynchronous path, so assertion is seen at a clock edge as well.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2 | scan_mode;

endmodule
