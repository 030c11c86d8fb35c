# ==========================================================================
# gaps.tcl  Added cells into the fill beside their logic
# ==========================================================================

# The routed block is filled end to end, so an added cell can only go where
# fill stands. Runs of abutting fill cells in a row are the gaps; each
# added cell takes the nearest gap with room, at the gap's first free site,
# and only the fill cells under it are removed. Start cells are LOCKED
# while the detailed placer legalizes the added ones, and PLACED again
# after it; the holes left in the gaps are filled again.

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Gaps
# --------------------------------------------------------------------------

set gap_bin 20000

proc find_gaps {} {
  global gap gap_bins gap_bin gap_count
  array unset gap
  array unset gap_bins
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [$inst getMaster] $inst]
    }
  }
  set gap_count 0
  dict for {y cells} $rows {
    set end ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x master inst
      if {$x ne $end} {
        incr gap_count
        set gap($gap_count,y)      $y
        set gap($gap_count,cursor) $x
        set gap($gap_count,fills)  {}
        set gap($gap_count,orient) [$inst getOrient]
        lappend gap_bins([expr {$x / $gap_bin}],[expr {$y / $gap_bin}]) $gap_count
      }
      lappend gap($gap_count,fills) $inst
      set end [expr {$x + [$master getWidth]}]
      set gap($gap_count,end) $end
    }
  }
  return $gap_count
}

# The nearest gap with room for width, searched in rings of bins
proc nearest_gap {x y width} {
  global gap gap_bins gap_bin
  set best ""
  set best_distance ""
  set bin_x [expr {$x / $gap_bin}]
  set bin_y [expr {$y / $gap_bin}]
  for {set ring 0} {$ring < 40} {incr ring} {
    if {$best ne "" && ($ring - 1) * $gap_bin > $best_distance} break
    for {set i [expr {$bin_x - $ring}]} {$i <= $bin_x + $ring} {incr i} {
      for {set j [expr {$bin_y - $ring}]} {$j <= $bin_y + $ring} {incr j} {
        if {max(abs($i - $bin_x), abs($j - $bin_y)) != $ring || ![info exists gap_bins($i,$j)]} continue
        foreach index $gap_bins($i,$j) {
          if {$gap($index,end) - $gap($index,cursor) < $width} continue
          set distance [expr {abs($gap($index,cursor) + $width / 2 - $x) + abs($gap($index,y) - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "gaps: no room for a cell of width $width near ($x, $y)"
  }
  return $best
}

# Puts each cell at the first free site of the gap nearest its target,
# removing the fill under it. Returns the names and places of the
# removed fill cells.
proc place_in_gaps {targets} {
  global gap
  set removed {}
  foreach {inst x y} $targets {
    set width [[$inst getMaster] getWidth]
    set index [nearest_gap $x $y $width]
    set left  $gap($index,cursor)
    set right [expr {$left + $width}]
    set kept {}
    foreach fill $gap($index,fills) {
      lassign [$fill getLocation] fill_x
      if {$fill_x < $right} {
        lappend removed [list [$fill getName] [$fill getLocation] [[$fill getMaster] getName]]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $fill
      }
    }
    set gap($index,fills)  $kept
    set gap($index,cursor) $right
    $inst setOrient $gap($index,orient)
    $inst setLocation $left $gap($index,y)
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# --------------------------------------------------------------------------
# Legalization with the start cells locked
# --------------------------------------------------------------------------

proc legalize_added {movable} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $movable {
    dict set free $inst 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $free $inst]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set before [lmap inst $movable {$inst getLocation}]
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $movable place $before {
    if {[$inst getLocation] ne $place} {
      incr moved
    }
  }
  return $moved
}

# Fill goes back into what the added cells left of each gap, under a name
# of its own, and the new fill cells are returned.
proc refill {prefix fill_cells} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  filler_placement -prefix $prefix $fill_cells
  set added {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Removed and added fill, summed by master and bounded by one box
proc fill_summary {channel title removed added} {
  set counts {}
  set box {}
  foreach item $removed {
    lassign $item name place master
    dict incr counts "$master removed"
    lassign $place x y
    set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] \
      [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
  }
  foreach inst $added {
    dict incr counts "[[$inst getMaster] getName] added"
  }
  puts $channel "$title: [llength $removed] fill cells removed, [llength $added] added"
  dict for {kind count} [lsort -stride 2 $counts] {
    puts $channel [format "  %-30s %6d" $kind $count]
  }
  if {[llength $box]} {
    puts $channel [format "  removed within (%.2f %.2f) to (%.2f %.2f) um" {*}[lmap value $box {expr {$value / 1000.0}}]]
  }
}
