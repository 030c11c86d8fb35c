# ==========================================================================
# finish.tcl  Final database, DEF, netlist and picture
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count

read_db $build_dir/eco.odb
read_kit_libs {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_kit_rc
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
check_power_grid -net VDD -error_file $report_dir/final_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/final_vss.rpt
check_antennas -report_file $report_dir/final_antenna.rpt

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set summary [open $report_dir/final_summary.txt w]
puts $summary "extracted, both corners with the same wires"
report_slack_summary $summary
report_hold_summary $summary
report_cell_summary $summary
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/final_hold.rpt

save_image -resolution 1.0 $build_dir/final.png
