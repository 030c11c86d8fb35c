// ==========================================================================
// clk_div2.sv  Divide-by-2 clock register and buffer
// ==========================================================================

module clk_div2 (
  input  logic clk_in,
  output logic clk_out
);

  logic divided;

  // No reset, so the divided clock runs through every reset without a runt pulse.
  always_ff @(posedge clk_in) begin
    divided <= ~divided;
  end

  // The generated clock is defined on this buffer's output pin
  sg13g2_buf_4 u_buf (
    .A (divided),
    .X (clk_out)
  );

endmodule
