# ==========================================================================
# place.tcl  Added cells beside their logic, start cells locked
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source eco/settings.tcl
source eco/common.tcl
source eco/gaps.tcl
set_thread_count $thread_count

read_db $eco_dir/patch.odb
set block  [ord::get_db_block]
set report [open $eco_dir/place.txt w]
set added  [added_insts $block]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Each added cell aims at the centroid of what it connects to. Cells that
# only reach other added cells get their place from those, so the targets
# are relaxed over a number of sweeps. Nets of many pins (the scan mode
# and the resets) pull nothing. A new register is also pulled by the
# nearest clock leaf of its partners, which the clock stage will hang it
# on.
set target {}
foreach inst $added {
  dict set is_added $inst 1
}
set leaf_points {}
foreach line [read_lines $eco_dir/clock_partners.txt] {
  lassign $line name partners
  set inst [$block findInst [db_name $name]]
  set drivers {}
  foreach partner $partners {
    set other [$block findInst [db_name $partner]]
    if {$other eq "NULL"} continue
    set driver [net_driver_iterm [[$other findITerm CLK] getNet]]
    if {$driver ne "" && [$driver getInst] ni $drivers} {
      lappend drivers [$driver getInst]
    }
  }
  dict set leaf_points $inst [lmap driver $drivers {centre_of $driver}]
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $::target_net_pins} {
      lappend nets $net
    }
  }
  return $nets
}
for {set sweep 0} {$sweep < $target_sweeps} {incr sweep} {
  set next {}
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [signal_nets $inst] {
      set net_x 0.0
      set net_y 0.0
      set pin_count 0
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {[dict exists $is_added $other]} {
          if {![dict exists $target $other]} continue
          lassign [dict get $target $other] x y
        } else {
          lassign [centre_of $other] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pin_count
      }
      if {$pin_count} {
        set sum_x [expr {$sum_x + $net_x / $pin_count}]
        set sum_y [expr {$sum_y + $net_y / $pin_count}]
        incr count
      }
    }
    if {$count && [dict exists $leaf_points $inst]} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set nearest ""
      foreach point [dict get $leaf_points $inst] {
        lassign $point lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $lx $ly]
        }
      }
      set sum_x [expr {$sum_x + [lindex $nearest 1]}]
      set sum_y [expr {$sum_y + [lindex $nearest 2]}]
      incr count
    }
    if {$count} {
      dict set next $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  set target $next
}
set missing [lmap inst $added {expr {[dict exists $target $inst] ? [continue] : [$inst getName]}}]
if {[llength $missing]} {
  error "place: no target for [llength $missing] cells: [lrange $missing 0 9]"
}

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Each new register takes the reset net of the nearest register of its
# unit that shares its reset in synthesis, where that net is within reach
# and has room for one more load. Where none has, a reset buffer of the
# partner net's driver cell is added at the register, fed from the nearest
# of those nets with room, and later registers of the same reset share it.
# A register whose partner is tied high gets its own tie cell, as in the
# start netlist.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_count    0
set reset_count  0
set reset_buffers {}
set reach [expr {round($reset_reach * [$block getDbUnitsPerMicron])}]
foreach line [read_lines $eco_dir/reset_partners.txt] {
  lassign $line name partners
  set inst [$block findInst [db_name $name]]
  lassign [dict get $target $inst] x y
  set ranked {}
  foreach partner $partners {
    set other [$block findInst [db_name $partner]]
    if {$other eq "NULL"} continue
    lassign [centre_of $other] px py
    lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] [[$other findITerm RESET_B] getNet] $other]
  }
  set ranked [lsort -integer -index 0 $ranked]
  lassign [lindex $ranked 0] distance net other
  set driver [net_driver_iterm $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
    set tie [odb::dbInst_create $block $tie_master ${eco_prefix}tie_$tie_count]
    set tie_net [odb::dbNet_create $block ${eco_prefix}tie_${tie_count}_net]
    [$tie findITerm L_HI] connect $tie_net
    [$inst findITerm RESET_B] connect $tie_net
    dict set target $tie [list $x $y]
    lappend added $tie
    incr tie_count
    puts $report "reset of $name: tied high, as [$other getName]"
    continue
  }

  set chosen ""
  set tree [lsort -unique [lmap item $ranked {lindex $item 1}]]
  foreach item $ranked {
    lassign $item distance net other
    if {$distance > $reach} break
    if {[llength [net_loads $net]] < $clock_fanout} {
      set chosen "[$net getName], as [$other getName] at [format %.1f [expr {$distance / 1000.0}]] um"
      break
    }
  }
  if {$chosen eq ""} {
    foreach {buffer buffer_net} $reset_buffers {
      lassign [dict get $target $buffer] bx by
      if {[[$buffer findITerm A] getNet] in $tree && abs($bx - $x) + abs($by - $y) <= $reach
          && [llength [net_loads $buffer_net]] < $clock_fanout} {
        set net $buffer_net
        set chosen "[$net getName], the reset buffer [$buffer getName]"
        break
      }
    }
  }
  if {$chosen eq ""} {
    set feed ""
    foreach item $ranked {
      if {[llength [net_loads [lindex $item 1]]] < $clock_fanout} {
        set feed [lindex $item 1]
        break
      }
    }
    set leaf_driver [net_driver_iterm [lindex $ranked 0 1]]
    if {$feed eq "" || $leaf_driver eq ""} {
      error "place: no reset net with room for $name"
    }
    # A copy of the leaf's buffer, or the patch's buffer where the leaf
    # is driven by a gate (the scan mode's bypass of a reset synchronizer)
    set buffer_master [[$leaf_driver getInst] getMaster]
    if {[$buffer_master findMTerm A] eq "NULL" || [$buffer_master findMTerm X] eq "NULL"} {
      set buffer_master [[ord::get_db] findMaster $fanout_buffer]
    }
    set buffer [odb::dbInst_create $block $buffer_master ${eco_prefix}reset_$reset_count]
    set net [odb::dbNet_create $block ${eco_prefix}reset_${reset_count}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    dict set target $buffer [list $x $y]
    lappend added $buffer
    lappend reset_buffers $buffer $net
    incr reset_count
    set chosen "[$net getName], a new reset buffer fed from [$feed getName]"
  }
  [$inst findITerm RESET_B] connect $net
  puts $report "reset of $name: $chosen"
}
global_connect

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Flip-flops first, then the larger cells, each into the nearest gap
find_gaps
set order {}
foreach inst $added {
  set rank [expr {[$inst findITerm CLK] ne "NULL" ? 0 : 1}]
  lappend order [list $rank [expr {-[[$inst getMaster] getWidth]}] [$inst getName] $inst]
}
set targets {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $order]]] {
  set inst [lindex $item 3]
  lappend targets $inst {*}[dict get $target $inst]
}
set removed [place_in_gaps $targets]
set moved [legalize_added $added]
set filled [refill ${eco_prefix}fill_place_ $fill_cells]
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set total 0.0
set worst 0.0
foreach inst $added {
  lassign [dict get $target $inst] x y
  lassign [centre_of $inst] cx cy
  set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts $report [format "%d added cells placed, %d moved by the legalizer; from target %.1f um mean, %.1f um worst" \
  [llength $added] $moved [expr {$total / [llength $added]}] $worst]
puts $report "$tie_count tie cells for registers without reset, $reset_count reset buffers"
set far {}
foreach inst $added {
  lassign [dict get $target $inst] x y
  lassign [centre_of $inst] cx cy
  lappend far [list [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}] [$inst getName]]
}
foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
  puts $report [format "  %6.1f um from target: %s" {*}$item]
}
fill_summary $report "placement" $removed $filled
set channel [open $eco_dir/fill_place.txt w]
foreach item $removed {
  puts $channel "removed $item"
}
foreach inst $filled {
  puts $channel "added [$inst getName] [$inst getLocation] [[$inst getMaster] getName]"
}
close $channel
close $report

write_db $eco_dir/place.odb
