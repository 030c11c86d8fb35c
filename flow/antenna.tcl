# ==========================================================================
# antenna.tcl  Antenna repair on the routed database
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/route.odb
read_kit_libs {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_kit_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The detailed routes put more metal on some gates than the global routes
# that the first repair judged. Diodes need room, so the fill comes out and
# goes back once they are placed.
remove_fillers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route stage's repair on the global routes buffers nets after the
# SRAM diodes went in, and can leave a pin or gate on a net without its
# diode. Each such target gets a diode back (flow/macro_diode_repair.tcl), legalized with the routed
# cells locked, and its net is routed again.
source flow/macro_diode_repair.tcl
set report  [open $report_dir/antenna_macro_diodes.txt w]
set restored [repair_macro_diodes $antenna_diode macro_antenna_repair_ $report]
close $report
if {[llength $restored]} {
  legalize_macro_diodes $restored
  global_connect
  unroute_macro_diode_nets $restored
}
global_route -congestion_iterations 100
if {[llength $restored]} {
  detailed_route \
    -droute_end_iter $droute_iterations \
    -output_drc      $report_dir/antenna_drc_0.rpt \
    -verbose 1
}

set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  puts "antenna: round $round"
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route \
    -droute_end_iter $droute_iterations \
    -output_drc      $report_dir/antenna_drc_$round.rpt \
    -verbose 1
}
check_antennas -report_file $report_dir/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/antenna.odb
