// ==========================================================================
// carry_save_tree.sv  Reduction of many addends to sum and carry
// ==========================================================================

module carry_save_tree #(
  parameter int ROWS  = 4,
  parameter int WIDTH = 38
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int SLOTS = 3 * ROWS - 4;

  logic [WIDTH-1:0] slot [SLOTS];

  // Each 3:2 compressor takes the three oldest slots and appends its sum
  // and carry, which gives the depth of a Wallace tree. Carries out of the
  // top bit are dropped, so the result is exact modulo 2^WIDTH.
  always_comb begin
    for (int row = 0; row < ROWS; row++)
      slot[row] = rows[row];

    for (int k = 0; k < ROWS - 2; k++) begin
      slot[ROWS+2*k]   = slot[3*k] ^ slot[3*k+1] ^ slot[3*k+2];
      slot[ROWS+2*k+1] = ((slot[3*k] & slot[3*k+1]) | (slot[3*k] & slot[3*k+2]) | (slot[3*k+1] & slot[3*k+2])) << 1;
    end
  end

  assign sum   = slot[SLOTS-2];
  assign carry = slot[SLOTS-1];

endmodule
