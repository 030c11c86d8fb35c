# ==========================================================================
# droute.tcl  Detailed route
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count

read_db $build_dir/grt.odb
read_kit_libs {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_kit_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The guides are made again from the saved placement, diodes and fill
# included, with the same capacity as in the global route stage.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

detailed_route \
  -droute_end_iter $droute_iterations \
  -output_drc      $report_dir/route_drc.rpt \
  -verbose 1

check_antennas -report_file $report_dir/route_antenna.rpt
write_db $build_dir/route.odb
