# ==========================================================================
# pins.tcl  Pin side constraints derived from the placed macros
# ==========================================================================

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $boxes
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# North and south pins stay west of the macro rows, east pins between them,
# and the modulator pins around mid-height on the west edge.
proc constrain_pins {} {
  global pins macro_halo west_pin_span edge_pin_span
  set die [[ord::get_db_block] getDieArea]
  set die_height [ord::dbu_to_microns [$die yMax]]

  set macro_west 1e9
  set row_south  0.0
  set row_north  $die_height
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    set macro_west [expr {min($macro_west, $x0)}]
    if {$y0 < 0.25 * $die_height} {
      set row_south [expr {max($row_south, $y1)}]
    }
    if {$y1 > 0.75 * $die_height} {
      set row_north [expr {min($row_north, $y0)}]
    }
  }
  set edge_east [expr {$macro_west - $macro_halo}]
  set edge_west [expr {max(0.0, $edge_east - $edge_pin_span)}]
  set middle    [expr {$die_height / 2}]
  set span      [expr {$west_pin_span * $die_height / 2}]

  set_io_pin_constraint -pin_names [ports_matching $pins(west)] \
    -region left:[expr {$middle - $span}]-[expr {$middle + $span}]
  set_io_pin_constraint -pin_names [ports_matching $pins(east)] \
    -region right:[expr {$row_south + $macro_halo}]-[expr {$row_north - $macro_halo}]
  set_io_pin_constraint -pin_names [ports_matching $pins(north)] \
    -region top:$edge_west-$edge_east
  set_io_pin_constraint -pin_names [ports_matching $pins(south)] \
    -region bottom:$edge_west-$edge_east
}
