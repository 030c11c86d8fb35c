# ==========================================================================
# route.tcl  Global route, antennas and fill
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
source flow/chains.tcl
set_thread_count $thread_count

read_db $build_dir/cts.odb
read_kit_libs {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_kit_rc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Diodes at the macros
# --------------------------------------------------------------------------

# A diode beside each input pin of an SRAM and beside each gate that an
# SRAM drives (flow/macro_diodes.tcl), legalized before the first route.
source flow/macro_diodes.tcl
set macro_diodes [insert_macro_diodes [macro_diode_targets] $antenna_diode macro_antenna_]
global_connect
detailed_placement
check_placement -verbose
report_macro_diodes $report_dir/route_macro_diodes.rpt
puts "route: $macro_diodes diodes at the macros"

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Metal2 and Metal3 give up most capacity to pin access and the grid's vias;
# the detailed router then runs in about half the time.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
set summary [open $report_dir/route_summary.txt w]
puts $summary "after global route"
report_slack_summary $summary
report_hold_summary $summary
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_electrical_before.rpt

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------

# Nets that go round the macros are longer than the placement estimates,
# and some break the SRAM pins' slew limit. They are repaired on the global
# routes, with setup, and the changed nets routed again.
global_route -start_incremental
repair_design
repair_setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_iterations 100 \
  -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
puts $summary "after repair on the global routes"
report_slack_summary $summary
report_hold_summary $summary
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_electrical.rpt

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
check_antennas -report_file $report_dir/route_antenna_global.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Fill goes in before detailed routing, without decap cells, whose Metal1
# breaks the kit's spacing rules.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/grt.odb

close $summary
