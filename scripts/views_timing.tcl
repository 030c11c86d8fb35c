# ==========================================================================
# views_timing.tcl  Worst slacks from the views or the final database
# ==========================================================================

# OpenSTA reads the netlist view, OpenROAD the final database; both take the
# view's SPEF and stand-alone SDC of one mode and corner.

source flow/kit.tcl
source flow/settings.tcl

set views_dir    $::env(VIEWS_DIR)
set views_mode   $::env(VIEWS_MODE)
set views_corner $::env(VIEWS_CORNER)
set spef    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$views_dir/${top}_$views_corner.spef"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$views_dir/$top.v"}]

if {[info commands read_db] ne ""} {
  set source database
  set_thread_count 4
  read_db $::env(CHECK_LAYOUT)
  read_kit_libs $views_corner
} else {
  set source views
  read_kit_libs $views_corner
  read_verilog $netlist
  link_design $top
}

read_spef $spef
set ddc_corner $views_corner
read_sdc $views_dir/${top}_$views_mode.sdc

set setup [worst_slack -max]
set hold  [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "views_timing: no slack from $source"
  exit 1
}
puts [format "slack  %-8s %-5s %-4s setup %8.4f hold %8.4f" $source $views_mode $views_corner $setup $hold]

# The baseband outputs alone and without derates, for the timing model's
# read-back. The model lumps clock tree and data path into one arc each,
# which a derate would scale differently from the flat paths.
if {$views_mode eq "func"} {
  unset_timing_derate
  set outputs [get_ports {bb_i[*] bb_q[*] bb_valid}]
  set bb_setup [get_property [lindex [find_timing_paths -to $outputs -path_delay max] 0] slack]
  set bb_hold  [get_property [lindex [find_timing_paths -to $outputs -path_delay min] 0] slack]
  puts [format "bb     %-8s %-5s %-4s setup %8.4f hold %8.4f" $source $views_mode $views_corner $bb_setup $bb_hold]
}
