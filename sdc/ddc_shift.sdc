# ==========================================================================
# ddc_shift.sdc  Scan shift mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# scan_clk
# --------------------------------------------------------------------------

# Every register shifts on scan_clk through the root multiplexers.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift: the clock multiplexers select scan_clk
set_case_analysis 1 [get_ports scan_mode]
# and the scan flip-flops their scan input.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Ports and derates
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 12.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0  [get_ports {scan_out[*]}]

# --------------------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------------------

# Held by the tester while shifting; they get the scan ports' budget so that
# every path stays timed.
set held_inputs [get_ports {
  adc_rst_n adc_data[*] hop_strobe
  ring_rst_n ring_in_valid ring_in_data[*]
  tx_rst_n tx_in[*]
}]
set held_outputs [get_ports {
  bb_clk bb_i[*] bb_q[*] bb_valid
  ring_out_valid ring_out_data[*]
  tx_out[*]
}]

set_input_delay  {*}$scan_outside -max 12.0 $held_inputs
set_input_delay  {*}$scan_outside -min 0.0  $held_inputs
set_output_delay {*}$scan_outside -max 12.0 $held_outputs
set_output_delay {*}$scan_outside -min 0.0  $held_outputs
