# ==========================================================================
# place.tcl  Electrical repair, legal placement and placed reports
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/chains.tcl
set_thread_count $thread_count

read_db $build_dir/global_place.odb
read_kit_libs
read_sdc $sdc_func
set_kit_rc

# The scan enable is left free in the flow, so that its net is buffered and
# the shift paths are timed too.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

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

# --------------------------------------------------------------------------
# Coefficient-bank pins
# --------------------------------------------------------------------------

# The banks' pins face away from each other, so a net that serves both, or
# one whose driver sits on the other side, is routed round the pair. The
# placement estimates cross the macros and miss that. Every signal pin of
# the banks gets a buffer of its own at its pin edge, inputs grouped by net;
# the long wire then lies between standard cells, where repair sees it.
set block  [ord::get_db_block]
set offset [expr {$macro_halo + $row_height}]
set buffers {}
foreach name [list $coef_bank(upper) $coef_bank(lower)] {
  set bank [$block findInst $name]
  set box  [$bank getBBox]
  if {[$bank getOrient] eq "MX"} {
    set y [expr {[ord::dbu_to_microns [$box yMax]] + $offset}]
  } else {
    set y [expr {[ord::dbu_to_microns [$box yMin]] - $offset}]
  }
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    dict set sta_pins [get_property $pin lib_pin_name] $pin
  }
  set inputs  [dict create]
  set outputs {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[string match *tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied || [string match *CLK [[$iterm getMTerm] getName]]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      dict lappend inputs [$net getName] $iterm
    }
  }
  dict for {net_name iterms} $inputs {
    set x     0.0
    set loads {}
    foreach iterm $iterms {
      set x [expr {$x + [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] / [llength $iterms]}]
      lappend loads [dict get $sta_pins [[$iterm getMTerm] getName]]
    }
    lappend buffers [insert_buffer -buffer_cell $bank_pin_buffer -load_pins $loads -location [list $x $y] \
                       -buffer_name bank_pin -net_name bank_pin_net]
  }
  foreach iterm $outputs {
    set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
    lappend buffers [insert_buffer -buffer_cell $bank_pin_buffer -net [get_nets [[$iterm getNet] getName]] \
                       -location [list $x $y] -buffer_name bank_pin -net_name bank_pin_net]
  }
}

# Setup repair runs without buffer removal in every stage, so that these
# buffers stay.
global_connect
puts "place: [llength $buffers] buffers at the coefficient-bank pins"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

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

repair_setup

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
