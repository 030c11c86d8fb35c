// ==========================================================================
// dc_loop.sv  Residual DC estimate and output correction
// ==========================================================================

module dc_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_clocked_n,
  input  logic               scan_mode,
  input  logic signed [15:0] fo_i,
  input  logic signed [15:0] fo_q,
  input  logic        [3:0]  fo_dc_step,
  input  logic               fo_toggle,
  output logic signed [31:0] dc_e_i,
  output logic signed [31:0] dc_e_q,
  output logic        [15:0] out_count,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid
);

  logic               toggle_sample;
  logic               toggle_last;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic        [3:0]  sample_step;
  logic               new_sample;
  logic               clk_prepare;

  logic signed [15:0] prepared_y_i;
  logic signed [15:0] prepared_y_q;
  logic signed [31:0] prepared_target_i;
  logic signed [31:0] prepared_target_q;
  logic        [3:0]  prepared_step;
  logic        [14:0] prepared_mask;
  logic               prepared_valid;
  logic               clk_update;

  logic signed [31:0] inverse_shifted_i;
  logic signed [31:0] inverse_shifted_q;
  logic               fraction_zero_i;
  logic               fraction_zero_q;
  logic signed [17:0] corrected_i;
  logic signed [17:0] corrected_q;

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // ------------------------------------------------------------------------
  // Sample capture
  // ------------------------------------------------------------------------
  // The filter holds its output for two clk_adc cycles after each toggle, so
  // the data must be taken at the same edge as the toggle, not one later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_sample <= 1'b0;
      toggle_last   <= 1'b0;
      sample_i      <= '0;
      sample_q      <= '0;
      sample_step   <= '0;
    end else begin
      toggle_sample <= fo_toggle;
      toggle_last   <= toggle_sample;
      sample_i      <= fo_i;
      sample_q      <= fo_q;
      sample_step   <= fo_dc_step;
    end
  end

  assign new_sample = toggle_sample ^ toggle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
    end else begin
      prepared_valid <= new_sample;
    end
  end

  // The output registers feed the port registers, so they clear through the
  // reset taken at a clock edge, and the reset reaches the port through
  // bb_valid alone.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= prepared_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Target scaling
  // ------------------------------------------------------------------------
  // The sample term (y << 16) >>> K has no dependence on the estimate and is
  // formed a cycle ahead, which leaves one adder in the estimate loop.
  clk_gate u_clk_gate_prepare (
    .clk     (clk),
    .en      (new_sample),
    .test_en (scan_mode),
    .gclk    (clk_prepare)
  );

  always_ff @(posedge clk_prepare or negedge rst_n) begin
    if (!rst_n) begin
      prepared_y_i      <= '0;
      prepared_y_q      <= '0;
      prepared_target_i <= '0;
      prepared_target_q <= '0;
      prepared_step     <= '0;
      prepared_mask     <= '0;
    end else begin
      prepared_y_i      <= sample_i;
      prepared_y_q      <= sample_q;
      prepared_target_i <= $signed({sample_i, 16'd0}) >>> sample_step;
      prepared_target_q <= $signed({sample_q, 16'd0}) >>> sample_step;
      prepared_step     <= sample_step;
      prepared_mask     <= 15'((16'd1 << sample_step) - 16'd1);
    end
  end

  // ------------------------------------------------------------------------
  // Estimate update and correction
  // ------------------------------------------------------------------------
  // floor(-e / 2^K) is formed as (~e >>> K) plus one when the K fraction bits
  // of e are zero. The new estimate lies between the old one and the target,
  // so 32-bit arithmetic is exact.
  assign inverse_shifted_i = ~dc_e_i >>> prepared_step;
  assign inverse_shifted_q = ~dc_e_q >>> prepared_step;
  assign fraction_zero_i   = (dc_e_i[14:0] & prepared_mask) == 15'd0;
  assign fraction_zero_q   = (dc_e_q[14:0] & prepared_mask) == 15'd0;

  // y - ((e + 2^15) >>> 16) written as y + ~e[31:16] + ~e[15]
  assign corrected_i = 18'(prepared_y_i) + ~18'($signed(dc_e_i[31:16])) + 18'(!dc_e_i[15]);
  assign corrected_q = 18'(prepared_y_q) + ~18'($signed(dc_e_q[31:16])) + 18'(!dc_e_q[15]);

  clk_gate u_clk_gate_update (
    .clk     (clk),
    .en      (prepared_valid),
    .test_en (scan_mode),
    .gclk    (clk_update)
  );

  // The estimates and the count are the snapshot's loop state, so they
  // clear through the reset taken at a clock edge.
  always_ff @(posedge clk_update or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      dc_e_i    <= '0;
      dc_e_q    <= '0;
      out_count <= '0;
    end else begin
      if (prepared_step != 4'd0) begin
        dc_e_i <= dc_e_i + prepared_target_i + inverse_shifted_i + 32'(fraction_zero_i);
        dc_e_q <= dc_e_q + prepared_target_q + inverse_shifted_q + 32'(fraction_zero_q);
      end

      out_count <= out_count + 16'd1;
    end
  end

  always_ff @(posedge clk_update or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= sat16(corrected_i);
      out_q <= sat16(corrected_q);
    end
  end

endmodule
