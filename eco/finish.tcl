# ==========================================================================
# finish.tcl  Final database, DEF, netlist and picture of the ECO
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
source eco/settings.tcl
set_thread_count $thread_count

read_db $eco_dir/route.odb
read_kit_libs {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_kit_rc
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
check_power_grid -net VDD -error_file $eco_dir/final_vdd.rpt
check_power_grid -net VSS -error_file $eco_dir/final_vss.rpt
check_antennas -report_file $eco_dir/final_antenna.rpt

# Written before any extraction, which would drop the router's patches
write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

set summary [open $eco_dir/final_summary.txt w]
report_cell_summary $summary
close $summary
save_image -resolution 1.0 $eco_dir/final.png
