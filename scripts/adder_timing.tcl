# ==========================================================================
# adder_timing.tcl  Depth and slack of the wide adders
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl

set table $::env(ADDER_TABLE)

# A netlist is timed with ideal clocks and no wires, the mapper's own
# structure; a database with placement estimates.
if {[info exists ::env(ADDER_NETLIST)]} {
  read_kit_lefs
  read_kit_libs slow
  read_verilog $::env(ADDER_NETLIST)
  link_design $top
  read_sdc $sdc_func
  set_load 0 [all_outputs]
} else {
  read_db $::env(ADDER_DATABASE)
  read_kit_libs slow
  read_sdc $sdc_func
  set_kit_rc
  estimate_parasitics -placement
  if {[info exists ::env(ADDER_TREE)]} {
    set_propagated_clock [all_clocks]
  }
}

# --------------------------------------------------------------------------
# Adders by their result registers
# --------------------------------------------------------------------------

# Each group names the registers that take an adder's sum. A group that
# matches no register fails the script, so that a renamed register is seen.
set adders {
  {mac_accumulators  {u_chfilt.acc_?\[* u_chfilt.u_mac_pair*.acc_?\[* u_chfilt.u_mac_pair*.acc_sum_?\[* u_chfilt.u_mac_pair*.acc_carry_?\[*}}
  {mac_products      {u_chfilt.u_mac_pair*.product_?\[* u_chfilt.product_?\[*}}
  {pair_totals       {u_chfilt.sum_?\[*}}
  {nco_accumulator   {u_frontend.u_nco.accumulator\[*}}
  {nco_lane_phases   {u_frontend.u_nco.lane_phase\[* u_frontend.u_nco.g_table*phase\[*}}
  {cic_sections      {u_frontend.u_cic.*sum* u_frontend.u_cic.*outer* u_frontend.u_cic.*inner*}}
  {halfband          {u_frontend.u_halfband.*product_* u_frontend.u_halfband.*total_* u_frontend.u_halfband.*high_* u_frontend.u_halfband.hb_*}}
  {mixer             {u_frontend.u_mixer.*}}
  {iq_correction     {u_frontend.u_iq_correct.*}}
  {canceller         {u_iq_canceller.*}}
  {dc_loop           {u_dc_loop.*}}
  {hop_offsets       {u_ctrl.*stg_off\[*}}
}

proc data_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet [get_full_name $cell]/D]
      if {$pin ne ""} { lappend pins $pin }
    }
  }
  return $pins
}

set channel [open $table w]
puts $channel [format "%-18s %9s %9s %7s  %s" group endpoints "slack_ns" levels worst_endpoint]
set missing {}
foreach entry $adders {
  lassign $entry name patterns
  set endpoint_pins [data_pins $patterns]
  if {![llength $endpoint_pins]} {
    lappend missing $name
    continue
  }
  set path [lindex [find_timing_paths -to $endpoint_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend missing $name
    continue
  }

  # Logic levels are the cell outputs along the path, the launching register's included
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { incr levels }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $channel [format "%-18s %9d %9.3f %7d  %s" $name [llength $endpoint_pins] \
    [get_property $path slack] [expr {$levels - 1}] $endpoint]
}

# The worst clk_adc path of the block, adder or not
set path [lindex [find_timing_paths -path_group clk_adc -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  lappend missing clk_adc
} else {
  set levels 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr levels }
  }
  puts $channel [format "%-18s %9s %9.3f %7d  %s" clk_adc_worst - \
    [get_property $path slack] [expr {$levels - 1}] [get_full_name [get_property $path endpoint]]]
}
close $channel

if {[llength $missing]} {
  error "adder_timing: no timed register in [join $missing {, }]"
}
