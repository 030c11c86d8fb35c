// ==========================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ==========================================================================

module reset_sync #(
  parameter bit CLOCKED_OUTPUT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_clocked
);

  logic            clear_n;
  (* keep *) logic stage1;
  logic            stage2;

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

  // A second chain gives the reset taken at a clock edge: released with
  // rst_n_out, but asserted only at the first edge after the reset falls,
  // so that the registers it clears change just after an edge and their
  // clear is timed like their release. Both first stages carry keep,
  // because synthesis would merge them into one.
  if (CLOCKED_OUTPUT) begin : g_clocked
    (* keep *) logic stage1_clocked;
    logic            stage2_clocked;

    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1_clocked <= 1'b0;
      end else begin
        stage1_clocked <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      stage2_clocked <= stage1_clocked;
    end

    assign rst_n_clocked = stage2_clocked | scan_mode;
  end else begin : g_plain
    assign rst_n_clocked = 1'b1;
  end

endmodule
