# ==========================================================================
# reports.tcl  Slack, hold and area summaries shared by the stages
# ==========================================================================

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

# Worst hold slack at each loaded corner, and the cells that hold repair added
proc report_hold_summary {channel} {
  foreach corner $::loaded_corners {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts $channel [format "%-12s worst hold slack  %8.3f ns at %s, %s" all \
      [get_property $path slack] $corner [get_full_name [get_property $path endpoint]]]
  }
  set count 0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts $channel [format "%-12s %d hold buffers, %.0f um2" hold $count $area]
}

proc report_cell_summary {channel} {
  set block      [ord::get_db_block]
  set cell_area  0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} && [string match *fill* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core      [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $channel [format "%-12s %d cells, %.0f um2 of cells, %.0f um2 of macros, %.1f%% of the core" \
    placed $cell_count $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}
