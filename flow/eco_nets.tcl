# ==========================================================================
# eco_nets.tcl  Nets that the ECO changed, for routing and timing
# ==========================================================================

# Each pin with its cell's master, place and orientation
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Every net that is new or whose signature differs from the one recorded
# in the file
proc changed_nets {path} {
  set signatures [open $path]
  while {[gets $signatures line] >= 0} {
    set before([lindex $line 0]) [lindex $line 1]
  }
  close $signatures
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Parasitics of the routed block at each corner, as sign-off extracts them
proc read_signoff_parasitics {} {
  foreach corner {slow fast} {
    lassign $::corner_suffix($corner) suffix
    read_spef -corner $corner $::eco_spef/$suffix.spef
  }
}

# The resizer works on placement estimates, with sign-off's parasitics
# read over them, and repair_timing does not take the block for routed.
proc resizer_on_estimates {} {
  estimate_parasitics -placement
  read_signoff_parasitics
  proc ::design_is_routed {args} {
    return 0
  }
}

# Sign-off's parasitics of a changed net belong to its old pins, and a new
# net has none. Each is estimated again with wires to its new pins.
proc estimate_changed_nets {} {
  set count 0
  foreach net [changed_nets $::build_dir/eco_nets.txt] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ni {"" NULL}} {
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  sta::delays_invalid
  return $count
}

# Pins over a slew or load limit in sign-off's reports of the judged
# database, at every mode and corner. A report that is missing, or a
# violation line that does not parse, is an error.
proc signoff_limit_pins {timing_dir} {
  set pins {}
  foreach kind {max_slew max_capacitance} {
    set paths [glob -nocomplain $timing_dir/*/*/$kind.rpt]
    if {[llength $paths] != 6} {
      error "eco: [llength $paths] $kind reports under $timing_dir, not 6"
    }
    foreach path $paths {
      set channel [open $path]
      while {[gets $channel line] >= 0} {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[0-9.e+-]+\s+[0-9.e+-]+\s+-[0-9.e+-]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
          close $channel
          error "eco: unparsed line in $path: $line"
        }
        lappend pins $pin
      }
      close $channel
    }
  }
  return [lsort -unique $pins]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each signal net that holds one of the pins gets a buffer beside its
# driver, which takes every load further than distance_um from the driver.
# The ECO's repair estimates each net from the placement, and a long net of
# a small driver can read under the limit there and far over it at sign-off
# (r16: an xor2_1 to two booth_one registers 430 um apart, 2.93 ns at
# sign-off against 2.507 ns, left by three repair rounds).
# Where the listed pin is a macro's, whose own slew limit is tight, the
# wire into the macro is what is slow, so the buffer goes beside the far
# loads' pins instead (r19: a buffer beside the driver of an SRAM address
# pin, itself a buffer of round 1, left the pin at 0.671 ns against
# 0.595 ns).
proc split_far_loads {pins buffer distance_um report} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set limit  [expr {round($distance_um * [$block getDbUnitsPerMicron])}]
  # The nets are found before any is split, so that a moved load does not
  # bring its new net back into the list.
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set name  [string range $pin 0 [expr {$slash - 1}]]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: $pin is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [[$inst getMaster] isBlock]} {
      set at_macro([$net getName]) 1
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
  set count  0
  set serial 0
  foreach net $nets {
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts $report "limit net [$net getName]: driven by a port, left to the repair"
      continue
    }
    lassign [inst_centre [$driver getInst]] x y
    set far {}
    foreach iterm $loads {
      lassign [inst_centre [$iterm getInst]] lx ly
      if {abs($lx - $x) + abs($ly - $y) > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      puts $report "limit net [$net getName]: no load beyond $distance_um um, left to the repair"
      continue
    }
    # A later round finds the names of the rounds before taken.
    while {[$block findInst eco_limit_$serial] ne "NULL"} {
      incr serial
    }
    set name eco_limit_$serial
    set buffer_inst [odb::dbInst_create $block $master $name]
    set buffer_net  [odb::dbNet_create $block ${name}_net]
    [$buffer_inst findITerm A] connect $net
    [$buffer_inst findITerm X] connect $buffer_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    set beside [$driver getInst]
    if {[info exists at_macro([$net getName])]} {
      set points [lmap iterm $far {lrange [$iterm getAvgXY] 1 2}]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      set beside "the pins of [[[lindex $far 0] getInst] getName]"
    } else {
      set beside [$beside getName]
    }
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
    puts $report "limit net [$net getName]: $name ($buffer) beside $beside takes [llength $far] of [llength $loads] loads"
    incr count
  }
  return $count
}
