# ==========================================================================
# cts_repair.tcl  Setup and hold repair on the built trees
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/chains.tcl
source flow/reports.tcl
set_thread_count $thread_count

read_db $build_dir/balance_shift.odb
read_kit_libs {slow fast}

# Port budgets count from the trees' mean arrival once they are built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_kit_rc
set_propagated_clock [all_clocks]

# The scan enable is left free, so that the shift paths get hold repair on
# the functional clocks too.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set summary [open $report_dir/cts_summary.txt w]
puts $summary "after the trees"
report_slack_summary $summary

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
puts $summary "after repair and legal placement"
report_slack_summary $summary
report_hold_summary $summary
report_cell_summary $summary
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/cts_electrical.rpt
