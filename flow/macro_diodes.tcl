# ==========================================================================
# macro_diodes.tcl  Antenna diodes at the SRAM macros' pins
# ==========================================================================
#
# The kit's antenna rule counts a driver or a diode only from the metal
# that joins it to the gate. Inside an SRAM the wire from an input pin to
# its gates, and the wire from an output's driver to its pin, are not seen
# by check_antennas, and the input's own wire takes up to 41% of the
# limit. Every input pin of a macro therefore gets a diode beside it, and
# so does every gate that a macro's output drives, before global routing,
# so that the router joins each diode to its pin by the shortest metal.
#
# The procedures are shared by the route stage, which inserts the diodes,
# and by scripts/check_macro_diodes.tcl, which finds them on a database.

# The points that need a diode: a list of {net x y pin class} in microns,
# one for each input pin of a macro (class pin) and one for each gate input
# on a net that a macro's output drives (class gate). Supply pins and
# antenna cells are left out.
proc macro_diode_targets {} {
  set block   [ord::get_db_block]
  set targets {}
  set seen    {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      switch [$iterm getIoType] {
        INPUT {
          lappend targets [macro_diode_target $net $iterm pin]
        }
        OUTPUT {
          foreach load [$net getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[$load_master isBlock] || [$load_master getType] eq "CORE_ANTENNACELL"} continue
            if {[$load getIoType] ne "INPUT"} continue
            set key [$load getId]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend targets [macro_diode_target $net $load gate]
          }
        }
      }
    }
  }
  return $targets
}

proc macro_diode_target {net iterm class} {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $net $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $class]
}

# Distance in microns from a point to the nearest antenna diode on a net,
# or -1 where the net has none
proc nearest_diode {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set box [$inst getBBox]
    set dx [expr {max([ord::dbu_to_microns [$box xMin]] - $x, $x - [ord::dbu_to_microns [$box xMax]], 0)}]
    set dy [expr {max([ord::dbu_to_microns [$box yMin]] - $y, $y - [ord::dbu_to_microns [$box yMax]], 0)}]
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# One diode at each target, placed on the target point and legalized by the
# caller's detailed_placement. Returns the number inserted.
proc insert_macro_diodes {targets diode_master prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "macro_diodes: no master $diode_master"
  }
  set core  [$block getCoreArea]
  set width [$master getWidth]
  set count 0
  foreach target $targets {
    lassign $target net x y
    set inst [odb::dbInst_create $block $master $prefix$count]
    set px [expr {min(max([ord::microns_to_dbu $x] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set py [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
  return $count
}

# Each target's nearest diode on its net, written to a report, with the
# count and the farthest distance by class. Returns a dict by class of
# {targets without_diode farthest}.
proc report_macro_diodes {path} {
  set summary [dict create pin {0 0 0.0} gate {0 0 0.0}]
  set lines {}
  foreach target [macro_diode_targets] {
    lassign $target net x y pin class
    set distance [nearest_diode $net $x $y]
    lassign [dict get $summary $class] count missing farthest
    incr count
    if {$distance < 0} {
      incr missing
      lappend lines [format "%-5s %-48s %-28s no diode" $class $pin [$net getName]]
    } else {
      set farthest [expr {max($farthest, $distance)}]
      lappend lines [format "%-5s %-48s %-28s %7.2f um" $class $pin [$net getName] $distance]
    }
    dict set summary $class [list $count $missing $farthest]
  }
  set channel [open $path w]
  dict for {class figures} $summary {
    lassign $figures count missing farthest
    puts $channel [format "%-5s %5d targets, %d without a diode, farthest diode %.2f um" \
      $class $count $missing $farthest]
  }
  puts $channel ""
  puts $channel [join $lines \n]
  close $channel
  return $summary
}
