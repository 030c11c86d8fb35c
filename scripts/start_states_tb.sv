// ==========================================================================
// start_states_tb.sv  Bench wrapper that sets the start state
// ==========================================================================

module start_states_tb;

  ddc_tb bench ();

  string state;
  bit    applied = 1'b0;
  bit    divider_given;
  logic  divider;

  // Registers are set before the first evaluation, as the simulator's own
  // start values are, so a clock whose driver starts high rises at time
  // zero from the nets' start value.
  initial begin
    gate_power::on = 1'b1;
    divider_given  = $value$plusargs("divider=%d", divider);
    void'($value$plusargs("start_state=%s", state));
    `include "start_state.svh"
    if (state != "" && !applied) $fatal(1, "no recorded start state named %s", state);
  end

endmodule
