// ==========================================================================
// clk_gate.sv  Integrated clock gate on a kit cell
// ==========================================================================

module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_icg (
    .GATE (en),
    .SCE  (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
