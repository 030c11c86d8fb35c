// ==========================================================================
// nco.sv  Phase accumulator, lane phases and sine tables
// ==========================================================================

module nco (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             commit,
  // F above bit 28 drops out of 8 F
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      stg_freq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [223:0]     stg_off,
  input  logic [15:0]      stg_phase,
  output logic [7:0][8:0]  sine_size,
  output logic [7:0]       sine_negative,
  output logic [7:0][8:0]  cosine_size,
  output logic [7:0]       cosine_negative
);

  logic [31:0]      accumulator;
  logic [28:0]      frequency;
  logic [7:1][31:0] offset;
  logic [31:0]      advance;
  logic [31:0]      next_phase;
  logic [7:0][9:0]  lane_phase;

  // ------------------------------------------------------------------------
  // Accumulator
  // ------------------------------------------------------------------------

  // One plain 32-bit add, so that synthesis maps it to its parallel-prefix
  // adder; a hand-split carry-select was remapped as a ripple chain.
  assign advance    = {frequency, 3'b000};
  assign next_phase = accumulator + advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      frequency   <= '0;
      offset      <= '0;
    end else if (commit) begin
      accumulator <= {stg_phase, 16'h0000};
      frequency   <= stg_freq[28:0];
      offset      <= stg_off;
    end else begin
      accumulator <= next_phase;
    end
  end

  // ------------------------------------------------------------------------
  // Lane phases
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    lane_phase[0] <= accumulator[31:22];
  end

  for (genvar lane = 1; lane < 8; lane++) begin : g_lane
    logic       carry;
    logic [9:0] high;
    logic [9:0] high_carry;

    assign carry      = 1'(({1'b0, accumulator[15:0]} + {1'b0, offset[lane][15:0]}) >> 16);
    assign high       = 10'((accumulator[31:16] + offset[lane][31:16]) >> 6);
    assign high_carry = 10'((accumulator[31:16] + offset[lane][31:16] + 16'd1) >> 6);

    always_ff @(posedge clk) begin
      lane_phase[lane] <= carry ? high_carry : high;
    end
  end

  // ------------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_table
    sine_table u_table (
      .clk            (clk),
      .phase          (lane_phase[lane]),
      .sine_size      (sine_size[lane]),
      .sine_negative  (sine_negative[lane]),
      .cosine_size    (cosine_size[lane]),
      .cosine_negative(cosine_negative[lane])
    );
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // one-cycle load of P0
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !$past(commit) || accumulator == {$past(stg_phase), 16'h0000})
    else $error("accumulator did not load P0 at the commit");
  /* verilator lint_on SYNCASYNCNET */

endmodule
