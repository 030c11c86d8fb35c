# ==========================================================================
# eco_route.tcl  Placement and routing of a small edit on the routed block
# ==========================================================================
# The steps after the ECO loop (flow/eco_hold.tcl, flow/eco_clock.tcl) add
# a few cells to the routed block. Each records every net's pins and every
# cell's placement status before its edit, and then has only the new cells
# legalized and only the changed nets routed again. Used by the 150 MHz
# grade's flow (grade/7-hold.patch, grade/8-clock.patch).

source flow/macro_diode_repair.tcl

# Every net's pins to a file, and every cell's placement status as a dict
proc record_before_edit {signature_file} {
  set block [ord::get_db_block]
  set signatures [open $signature_file w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $signatures [list [$net getName] [net_signature $net]]
    }
  }
  close $signatures
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  return $statuses
}

# An SRAM pin or a gate that an SRAM drives that the edit left on a net
# without its diode gets one back (flow/macro_diode_repair.tcl). Only the
# new cells move: the others are locked around the legalization and given
# back their status after it. The changed nets are then routed again, and
# the fillers put back. An antenna violation or a changed net
# left without wires stops the step: the new nets are short, and a diode
# repair would legalize the block again. The step's name labels the
# reports; the report channel takes the list of nets routed again.
proc place_and_route_edit {statuses signature_file step report} {
  global report_dir layer_adjustment droute_iterations fill_cells
  set block [ord::get_db_block]
  remove_fillers
  repair_macro_diodes $::antenna_diode macro_antenna_${step}_ $report
  global_connect
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  global_connect

  set changed [changed_nets $signature_file]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "[llength $changed] nets routed again: [lmap net $changed {$net getName}]"

  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  detailed_route \
    -droute_end_iter $droute_iterations \
    -output_drc      $report_dir/${step}_drc.rpt \
    -verbose 1
  if {[check_antennas -report_file $report_dir/${step}_antenna.rpt]} {
    close $report
    error "$step: antenna violations after the route, see ${step}_antenna.rpt"
  }

  set unrouted {}
  foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts $report "[llength $unrouted] changed nets without wires"
  if {[llength $unrouted]} {
    close $report
    error "$step: nets without wires: $unrouted"
  }

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
