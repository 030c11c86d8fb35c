// ==========================================================================
// cic_section.sv  Five-tap binomial sum (1, 4, 6, 4, 1)
// ==========================================================================

module cic_section #(
  parameter int WIDTH  = 15,
  parameter bit SIGNED = 1'b1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] tap_a,
  input  logic [WIDTH-1:0] tap_b,
  input  logic [WIDTH-1:0] tap_c,
  input  logic [WIDTH-1:0] tap_d,
  input  logic [WIDTH-1:0] tap_e,
  output logic [WIDTH+3:0] sum
);

  function automatic logic [WIDTH+3:0] widen(input logic [WIDTH-1:0] value);
    return {{4{SIGNED & value[WIDTH-1]}}, value};
  endfunction

  function automatic logic [WIDTH+3:0] widen_partial(input logic [WIDTH+1:0] value);
    return {{2{SIGNED & value[WIDTH+1]}}, value};
  endfunction

  if (STAGES == 1) begin : g_single
    always_ff @(posedge clk) begin
      sum <= widen(tap_a) + widen(tap_e) + (widen(tap_c) << 1) + ((widen(tap_b) + widen(tap_c) + widen(tap_d)) << 2);
    end
  end else begin : g_double
    logic [WIDTH+1:0] outer;
    logic [WIDTH+1:0] inner;

    // a + e + 2c and b + c + d
    always_ff @(posedge clk) begin
      outer <= (WIDTH+2)'(widen(tap_a) + widen(tap_e) + (widen(tap_c) << 1));
      inner <= (WIDTH+2)'(widen(tap_b) + widen(tap_c) + widen(tap_d));
    end

    // outer + 4 inner
    always_ff @(posedge clk) begin
      sum <= widen_partial(outer) + (widen_partial(inner) << 2);
    end
  end

endmodule
