// ==========================================================================
// adc_input.sv  Modulator input register and vector numbering
// ==========================================================================

module adc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] adc_data,
  input  logic        hop_strobe,
  input  logic        commit,
  output logic [63:0] vec_q,
  output logic        mark_q,
  output logic        strobe_q,
  output logic        blk_first_q,
  output logic        blk_last_q,
  output logic [15:0] blk_index_q
);

  logic [9:0] vector_in_block;

  // port registers
  always_ff @(posedge clk) begin
    vec_q    <= adc_data;
    strobe_q <= hop_strobe;
  end

  // vector numbering
  // Both counters reset to all ones, so the first edge after the reset
  // release captures vector 0 of block 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_in_block <= '1;
      blk_index_q     <= '1;
      blk_first_q     <= 1'b0;
      blk_last_q      <= 1'b0;
      mark_q          <= 1'b0;
    end else begin
      vector_in_block <= vector_in_block + 10'd1;

      if (vector_in_block == 10'd1023)
        blk_index_q <= blk_index_q + 16'd1;

      blk_first_q <= vector_in_block == 10'd1023;
      blk_last_q  <= vector_in_block == 10'd1022;
      mark_q      <= commit;
    end
  end

endmodule
