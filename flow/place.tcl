# ==========================================================================
# place.tcl  Electrical repair, legal placement and placed reports
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/global_place.odb
read_kit_libs
read_sdc $sdc_func
set_kit_rc

# The scan enable is left free in the flow, so that its net is buffered and
# the shift paths are timed too.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

proc report_slack_summary {channel} {
  foreach group {clk_adc clk_dec bb_clk clk_tx clk_ring asynchronous} {
    set paths [find_timing_paths -path_group $group -path_delay max -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $channel [format "%-12s worst setup slack %8.3f ns at %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    } else {
      puts $channel [format "%-12s no constrained path" $group]
    }
  }
}

estimate_parasitics -placement
buffer_ports
repair_design

# The slack that the netlist gives before any timing repair, for the RTL
set summary [open $report_dir/place_summary.txt w]
estimate_parasitics -placement
puts $summary "after repair_design"
report_slack_summary $summary
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end \
  > $report_dir/place_before_repair_ends.rpt
close $summary

repair_timing -setup -skip_last_gasp

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD -error_file $report_dir/place_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/place_vss.rpt

write_db $build_dir/place.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement

set summary [open $report_dir/place_summary.txt a]
puts $summary "after detailed placement"
report_slack_summary $summary
puts $summary [format "%-12s worst hold slack  %8.3f ns" all [sta::worst_slack_cmd min]]

set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary [format "%-12s %d cells, %.0f um2 of cells, %.0f um2 of macros, %.1f%% of the core" \
  placed $cell_count $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $report_dir/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_electrical.rpt
report_design_area

# Congestion from a global route of the placed cells, with the capacity
# that the router will have; the placer never sees these adjustments, since
# they would inflate the cells. The clock nets wait for their trees.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $report_dir/place_congestion.rpt

save_image -resolution 1.0 $build_dir/place.png
