# ==========================================================================
# macro_diode_repair.tcl  Antenna diodes put back at the SRAM macros' pins
# ==========================================================================
#
# The route stage puts a diode beside each SRAM input pin and each gate
# that an SRAM output drives (flow/macro_diodes.tcl). A repair after it
# that buffers such a net leaves the diode on one part of the net and the
# pin or gate on the other. Each step that edits the nets of a placed block
# therefore calls repair_macro_diodes after its edit and before its route:
# the antenna stage (after the route stage's repair on the global routes),
# each round of the ECO loop, the grade's hold and clock steps and release
# 1.1's ECO. Every target without a diode on its net within the reach below
# gets a new diode at the target; the caller legalizes it and routes its
# net.

source flow/macro_diodes.tcl

# Farthest diode from its target, in um along x plus y. The route stage
# legalizes each diode at the nearest free site: the rows stop at the 20 um
# halo, and a coefficient bank's edge carries 218 inputs, so on the routed
# layouts the farthest pin diode stands about 80 um from its pin and the
# farthest gate diode about 35 um from its gate. scripts/check_macro_diodes.tcl
# judges with the same reach.
set macro_diode_reach(pin)  100.0
set macro_diode_reach(gate) 50.0

# The targets without a diode on their net within reach, each as
# {net x y pin class distance}, the distance -1 where the net has none
proc macro_diode_misses {} {
  global macro_diode_reach
  set misses {}
  foreach target [macro_diode_targets] {
    lassign $target net x y pin class
    set distance [nearest_diode $net $x $y]
    if {$distance < 0 || $distance > $macro_diode_reach($class)} {
      lappend misses [list {*}$target $distance]
    }
  }
  return $misses
}

# A diode at each target without one, placed on the target point and not
# legalized. The names are prefix<k>_<n>, with k the first number whose
# names are free, so that each call names its diodes apart. A line for each
# goes to the report channel. Returns the new cells.
proc repair_macro_diodes {diode_master prefix report} {
  set block  [ord::get_db_block]
  set misses [macro_diode_misses]
  if {![llength $misses]} {
    puts $report "macro diodes: every target has a diode on its net"
    return {}
  }
  set call 0
  while {[$block findInst ${prefix}${call}_0] ne "NULL"} {
    incr call
  }
  set count [insert_macro_diodes [lmap miss $misses {lrange $miss 0 4}] $diode_master ${prefix}${call}_]
  set added {}
  set index 0
  foreach miss $misses {
    lassign $miss net x y pin class distance
    set inst [$block findInst ${prefix}${call}_$index]
    incr index
    lappend added $inst
    set was [expr {$distance < 0 ? "no diode" : [format "nearest %.2f um" $distance]}]
    puts $report [format "macro diodes: %s on %s at %s (%s): %s" \
      [$inst getName] [$net getName] $pin $class $was]
  }
  puts $report "macro diodes: $count put back"
  return $added
}

# The given cells legalized with every other placed cell locked, so that no
# routed cell moves; each cell keeps its status otherwise.
proc legalize_macro_diodes {added} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $added {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The nets of the given cells lose their wires, so that the next global
# and detailed routes join each new diode. Returns the nets.
proc unroute_macro_diode_nets {added} {
  set nets {}
  foreach inst $added {
    set net [[$inst findITerm A] getNet]
    if {$net ni $nets} {
      lappend nets $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $nets
}
