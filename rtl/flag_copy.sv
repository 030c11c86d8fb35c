// ==========================================================================
// flag_copy.sv  One register copy of a control flag with a wide fanout
// ==========================================================================

// Synthesis merges registers that have the same input. The register's
// output carries keep, and synthesis keeps each register whose output is
// marked so as a cell of its own.
module flag_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* keep *) logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= 1'b0;
    else        held <= d;
  end

  assign q = held;

endmodule
