// ==========================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Scan mode holds both flops out of reset so they shift like any other.
  assign clear_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2 | scan_mode;

endmodule
