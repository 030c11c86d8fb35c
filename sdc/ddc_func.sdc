# ==========================================================================
# ddc_func.sdc  Functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# clk_adc and its divided clocks
# --------------------------------------------------------------------------

create_clock -name clk_adc -period 7.042 [get_ports clk_adc]
set_clock_uncertainty -setup 0.211 [get_clocks clk_adc]
set_clock_uncertainty -hold  0.05  [get_clocks clk_adc]

# clk_dec is defined on the buffer after the divider register, never on the
# register's own output, which stops the tree builder.
create_generated_clock -name clk_dec -source [get_ports clk_adc] -divide_by 2 \
  [get_pins u_clk_div2.u_buf/X]
set_clock_uncertainty -setup 0.423 [get_clocks clk_dec]
set_clock_uncertainty -hold  0.05  [get_clocks clk_dec]

# bb_clk is clk_dec forwarded to its port; bb_i, bb_q and bb_valid count from there.
create_generated_clock -name bb_clk -source [get_pins u_clk_div2.u_buf/X] -divide_by 1 \
  [get_ports bb_clk]
set_clock_uncertainty -setup 0.423 [get_clocks bb_clk]
set_clock_uncertainty -hold  0.05  [get_clocks bb_clk]

# --------------------------------------------------------------------------
# clk_tx
# --------------------------------------------------------------------------

create_clock -name clk_tx -period 8.0 [get_ports clk_tx]
set_clock_uncertainty -setup 0.24 [get_clocks clk_tx]
set_clock_uncertainty -hold  0.05 [get_clocks clk_tx]

# --------------------------------------------------------------------------
# clk_ring
# --------------------------------------------------------------------------

create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.5  [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ring]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Function: the clock multiplexers select the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# and the scan flip-flops their functional data input.
set_case_analysis 0 [get_ports scan_en]

# The clk_dec multiplexer's scan input is cut as well, because the timer's
# clock network ignores case analysis and would otherwise take the clk_dec
# registers for clk_adc ones too.
set_disable_timing -from A1 -to X [get_cells u_clk_dec_mux.u_mux]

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

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Modulator interface (clk_adc)
# --------------------------------------------------------------------------

set adc_outside [at_mean_arrival clk_adc]
set adc_inputs  [get_ports {adc_data[*] hop_strobe}]

set_input_delay {*}$adc_outside -max 3.2 $adc_inputs
set_input_delay {*}$adc_outside -min 0.3 $adc_inputs

# --------------------------------------------------------------------------
# Baseband interface (bb_clk)
# --------------------------------------------------------------------------

# The budget counts from bb_clk at its own pin.
set bb_outputs [get_ports {bb_i[*] bb_q[*] bb_valid}]

set_output_delay -clock bb_clk -max 5.6 $bb_outputs
set_output_delay -clock bb_clk -min 0.0 $bb_outputs

# --------------------------------------------------------------------------
# TX pass-through (clk_tx)
# --------------------------------------------------------------------------

set tx_outside [at_mean_arrival clk_tx]

set_input_delay  {*}$tx_outside -max 4.0 [get_ports {tx_in[*]}]
set_input_delay  {*}$tx_outside -min 0.0 [get_ports {tx_in[*]}]
set_output_delay {*}$tx_outside -max 4.0 [get_ports {tx_out[*]}]
set_output_delay {*}$tx_outside -min 0.0 [get_ports {tx_out[*]}]

# --------------------------------------------------------------------------
# Register ring (clk_ring)
# --------------------------------------------------------------------------

set ring_outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# --------------------------------------------------------------------------
# Scan chains (held in function)
# --------------------------------------------------------------------------

# Each chain's ports count against its own clock with the shift budget's 30%
# share: chains 0 to 4 run on clk_adc, 5 on clk_dec, 6 on clk_ring and 7 on
# clk_tx.
set dec_outside [at_mean_arrival clk_dec]
foreach {ports outside period} [list \
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} $adc_outside  7.042 \
    {scan_in[5]}                                             $dec_outside  14.084 \
    {scan_in[6]}                                             $ring_outside 50.0 \
    {scan_in[7]}                                             $tx_outside   8.0] {
  set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports $ports]
  set_input_delay {*}$outside -min 0.0 [get_ports $ports]
}
foreach {ports outside period} [list \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]} $adc_outside  7.042 \
    {scan_out[5]}                                                  $dec_outside  14.084 \
    {scan_out[6]}                                                  $ring_outside 50.0 \
    {scan_out[7]}                                                  $tx_outside   8.0] {
  set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports $ports]
  set_output_delay {*}$outside -min 0.0 [get_ports $ports]
}

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

# Each reset is asserted asynchronously and taken through two-stage
# synchronizers in every domain that it clears. The input delays only give
# the ports a launching clock; the bounds below replace their setup checks.
set_input_delay {*}$adc_outside  0.0 [get_ports adc_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_input_delay {*}$tx_outside   0.0 [get_ports tx_rst_n]

# adc_rst_n reaches the clk_adc synchronizers within one clk_adc period
set_max_delay 7.042 -ignore_clock_latency -from [get_ports adc_rst_n] -to [get_clocks clk_adc]
# adc_rst_n reaches the clk_dec synchronizers within one clk_dec period
set_max_delay 14.084 -ignore_clock_latency -from [get_ports adc_rst_n] -to [get_clocks clk_dec]
# adc_rst_n reaches its clk_ring synchronizer within one clk_ring period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports adc_rst_n] -to [get_clocks clk_ring]
# adc_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports adc_rst_n]

# ring_rst_n reaches the clk_ring synchronizers within one clk_ring period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk_ring]
# ring_rst_n reaches its clk_adc synchronizer within one clk_adc period
set_max_delay 7.042 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk_adc]
# ring_rst_n reaches its clk_dec synchronizer within one clk_dec period
set_max_delay 14.084 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk_dec]
# ring_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# tx_rst_n reaches the clk_tx synchronizer within one clk_tx period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_clocks clk_tx]
# tx_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports tx_rst_n]

# --------------------------------------------------------------------------
# Crossings between clk_ring and the clk_adc side
# --------------------------------------------------------------------------

# clk_ring to clk_adc: the arm level, the FIFO's Gray write pointer, its held
# words and the read-back handshake all arrive within one clk_adc period.
set_max_delay 7.042 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_adc]
# clk_ring and clk_adc are asynchronous, so the crossing has no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_adc]

# clk_adc to clk_ring: levels and the held read-back word arrive within one
# clk_ring period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_ring]
# clk_adc and clk_ring are asynchronous, so the crossing has no hold check
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_ring]

# The Gray-coded FIFO read pointer and the commit and ignored counts are
# bounded by the shorter period instead, so that their bits arrive in order.
set gray_first_stages [get_cells {
  u_ctrl.u_cfg_sync.u_coef_fifo.u_read_sync.stage1*
  u_ctrl.u_cfg_sync.u_commit_sync.stage1*
  u_ctrl.u_cfg_sync.u_ignored_sync.stage1*
}]
set_max_delay 7.042 -ignore_clock_latency -from [get_clocks clk_adc] -to $gray_first_stages

# clk_ring to clk_dec: the snapshot request and the ring reset's clear level
# arrive within one clk_dec period.
set_max_delay 14.084 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dec]
# clk_ring and clk_dec are asynchronous, so the crossing has no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dec]

# clk_dec to clk_ring: the snapshot acknowledge and the held snapshot word
# arrive within one clk_ring period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_ring]
# clk_dec and clk_ring are asynchronous, so the crossing has no hold check
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_ring]
