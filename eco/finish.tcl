# ==========================================================================
# finish.tcl  Final database, DEF, netlist and picture of the ECO
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $thread_count

read_db $eco_dir/diodes.odb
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

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# Added cells by kind, from their names
set kinds {
  fanout_*      "fanout buffers"
  read_sat_*    "read multiplexer"
  clock_*       "clock leaf buffers"
  reset_*       "reset buffers"
  tie_*         "tie cells"
  func_*        "repair cells, functional mode"
  shift_*       "repair cells, shift mode"
  antenna_*     "antenna diodes"
  fill_*        "fill"
  *             "cone logic"
}
set counts {}
foreach inst [added_insts [ord::get_db_block]] {
  if {[is_new_register $inst]} {
    dict incr counts "flip-flops [[$inst getMaster] getName]"
    continue
  }
  set suffix [string range [$inst getName] [string length $eco_prefix] end]
  foreach {pattern kind} $kinds {
    if {[string match $pattern $suffix]} {
      dict incr counts "$kind [[$inst getMaster] getName]"
      break
    }
  }
}
lassign [start_cell_changes $eco_dir/start_cells.txt] changes fill_removed

set summary [open $eco_dir/final_summary.txt w]
puts $summary "added cells"
dict for {kind count} [lsort -stride 2 $counts] {
  puts $summary [format "  %-60s %6d" $kind $count]
}
puts $summary "start cells moved, resized or removed: [llength $changes]"
foreach line $changes {
  puts $summary "  $line"
}
puts $summary "start fill cells removed: $fill_removed"
report_cell_summary $summary
close $summary
save_image -resolution 1.0 $eco_dir/final.png
