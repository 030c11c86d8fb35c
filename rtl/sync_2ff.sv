// ==========================================================================
// sync_2ff.sv  Two-stage synchronizer for levels and Gray buses
// ==========================================================================

module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               CLOCKED     = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  logic             clear_n;

  // CLOCKED takes rst_n as a synchronous clear of the first stage, which the
  // second follows an edge later, so that the second stage still loads
  // straight from the first.
  assign clear_n = CLOCKED ? 1'b1 : rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= (CLOCKED && !rst_n) ? RESET_VALUE : d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
