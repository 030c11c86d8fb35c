// ==========================================================================
// sram_coef.sv  Coefficient bank macro wrapper
// ==========================================================================

module sram_coef (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data
);

  logic memory_enable;
  logic read;

  assign memory_enable = enable & ~scan_en;
  assign read          = ~write;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (48'h0),
    .A_BIST_BM   (48'h0)
  );

endmodule
