// ==========================================================================
// bb_output.sv  Baseband output port registers
// ==========================================================================

module bb_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adc_rst_n,
  input  logic               scan_mode,
  input  logic signed [15:0] out_i,
  input  logic signed [15:0] out_q,
  input  logic               out_valid,
  output logic signed [15:0] bb_i,
  output logic signed [15:0] bb_q,
  output logic               bb_valid
);

  logic clear_n;
  logic pass;

  reset_level_sync u_reset_level (
    .clk       (clk),
    .rst_n_in  (adc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clear_n)
  );

  // The port registers have no asynchronous reset, so a valid cycle is never
  // cut short. rst_n falls with adc_rst_n and clears bb_valid at the next
  // edge, clear_n holds the clear once the reset has been seen at two edges.
  assign pass = rst_n & clear_n;

  always_ff @(posedge clk) begin
    bb_valid <= out_valid & pass;
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      bb_i <= out_i;
      bb_q <= out_q;
    end
  end

endmodule
