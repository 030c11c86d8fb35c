# ==========================================================================
# clock.tcl  New registers on leaves of their own clock trees
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source eco/settings.tcl
source eco/common.tcl
source eco/gaps.tcl
set_thread_count $thread_count

read_db $eco_dir/place.odb
set block  [ord::get_db_block]
set report [open $eco_dir/clock.txt w]
set reach  [expr {round($clock_reach * [$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Leaves
# --------------------------------------------------------------------------

# A new register's leaves are the clock nets of its partners, the
# registers of its unit that share its clock net in synthesis. It joins
# the nearest leaf within reach that has room under the fanout limit and
# has taken fewer new sinks than the gain limit: clock_leaf_14, a buf_8
# leaf of one register, took seven sat_count bits and brought them 0.05 ns
# past the clk_dec skew limit at the slow corner.
# Where none has, the nearest leaf whose parent net has room is split: a
# buffer of the leaf's cell beside the leaf buffer, on the same parent
# net, drives the new registers of that place. Later registers of the
# same tree may join such a new leaf too.
proc leaf_driver {net} {
  set driver [net_driver_iterm $net]
  if {$driver eq ""} {
    error "clock: leaf [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc below_leaf {net} {
  set input [[leaf_driver $net] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [net_loads [$input getNet]] {
    if {[[$iterm getInst] findITerm Q] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# A leaf that drives the buffer of a deeper leaf takes no new sink: the
# deeper leaf's registers are the latest of their tree, and each load on
# the net above them makes them later still. In r46, sat_count[11] on the
# net above out_count[3]'s leaf made it 0.005 ns later on estimates.
proc feeds_leaf {net} {
  foreach iterm [net_loads $net] {
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [net_loads [$output getNet]] {
      if {[[$load getInst] findITerm Q] ne "NULL"} {
        return 1
      }
    }
  }
  return 0
}

set leaf_count 0
set new_leaves {}
set split_buffers {}
set twin_leaves {}
set joined {}
foreach line [read_lines $eco_dir/clock_partners.txt] {
  lassign $line name partners
  set inst [$block findInst [db_name $name]]
  lassign [centre_of $inst] x y

  set leaves {}
  foreach partner $partners {
    set other [$block findInst [db_name $partner]]
    if {$other eq "NULL"} continue
    set net [[$other findITerm CLK] getNet]
    if {$net ne "NULL" && $net ni $leaves} {
      lappend leaves $net
    }
  }
  # A leaf whose parent net is itself a leaf (one register moved off a
  # branch by the tree builder) lies a level deeper than its tree's other
  # leaves, and takes no new sink.
  set leaves [lmap net $leaves {expr {[below_leaf $net] ? [continue] : $net}}]
  set tree_nets $leaves
  foreach {leaf parent} $new_leaves {
    if {$parent in [lmap net $tree_nets {[[leaf_driver $net] findITerm A] getNet}]} {
      lappend leaves $leaf
    }
  }
  set ranked {}
  foreach net $leaves {
    lassign [centre_of [leaf_driver $net]] lx ly
    lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $net]
  }
  set ranked [lsort -integer -index 0 $ranked]

  set chosen ""
  foreach item $ranked {
    lassign $item distance net
    if {$distance > $reach} break
    set gained [expr {[dict exists $joined [$net getName]] ? [llength [dict get $joined [$net getName]]] : 0}]
    if {$net ni [dict keys $new_leaves] && [feeds_leaf $net]} continue
    if {[llength [net_loads $net]] < $clock_fanout && ($net in [dict keys $new_leaves] || $gained < $clock_leaf_gain)} {
      set chosen $net
      set how "joins [$net getName] ([[leaf_driver $net] getName]) at [format %.1f [expr {$distance / 1000.0}]] um"
      break
    }
  }
  if {$chosen eq ""} {
    foreach item $ranked {
      set net [lindex $item 1]
      set driver [leaf_driver $net]
      set input  [$driver findITerm A]
      if {$input eq "NULL" || $net ni $tree_nets} continue
      foreach leaf [expr {[dict exists $twin_leaves $driver] ? [dict get $twin_leaves $driver] : {}}] {
        if {[llength [net_loads $leaf]] < $clock_fanout} {
          set chosen $leaf
          set how "joins the new leaf [$leaf getName] beside [$driver getName]"
          break
        }
      }
      if {$chosen ne ""} break
      set parent [$input getNet]
      if {[llength [net_loads $parent]] >= $clock_fanout} continue
      set buffer [odb::dbInst_create $block [$driver getMaster] ${eco_prefix}clock_$leaf_count]
      set chosen [odb::dbNet_create $block ${eco_prefix}clock_${leaf_count}_net]
      $chosen setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $chosen
      lappend new_leaves $chosen $parent
      lappend split_buffers $buffer $driver
      dict lappend twin_leaves $driver $chosen
      set how "new leaf [$chosen getName]: [$buffer getName] ([[$driver getMaster] getName]) beside\
        [$driver getName] on [$parent getName]"
      incr leaf_count
      break
    }
  }
  if {$chosen eq ""} {
    error "clock: no leaf and no parent with room for $name"
  }
  [$inst findITerm CLK] connect $chosen
  dict lappend joined [$chosen getName] $name
  puts $report "$name $how"
}
global_connect

# --------------------------------------------------------------------------
# Split buffers
# --------------------------------------------------------------------------

# A new leaf buffer is one more load on its twin's parent net, which makes
# every register below that net later. In r46 three sg13g2_buf_16 split
# buffers on the parent of the DC loop's update leaves made out_count[3]
# 0.021 ns later on estimates and took the clk_dec skew over its limit
# after routing. Each split buffer therefore takes the CTS buffer that
# gives its tree the earliest latest register arrival at the slow corner
# in the functional mode, on placement estimates and by the clock
# report's measure, the mean of early and late rising arrival. A cell whose
# slew at its registers exceeds the tree builder's limit is not taken.
# Within 1 ps of the earliest, the twin's own cell is kept, or else the
# smallest cell is taken.
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc tree_latest {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock: [get_full_name $pin] has no clock arrival"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc size_split_buffers {report} {
  global split_buffers cts_buffers cts_slew_limit
  read_kit_libs slow
  set ::clock_tree_built 1
  read_sdc sdc/ddc_func.sdc
  set_kit_rc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_pins [all_registers -clock_pins]
  foreach {buffer twin} $split_buffers {
    set leaf [[$buffer findITerm X] getNet]
    set clocks {}
    foreach iterm [net_loads $leaf] {
      set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      lappend clocks {*}[lmap clock [get_property $pin clocks] {get_full_name $clock}]
    }
    set clocks [lsort -unique $clocks]
    if {![llength $clocks]} {
      error "clock: the sinks of [$leaf getName] have no clock"
    }
    set pins {}
    foreach pin $register_pins {
      foreach clock [get_property $pin clocks] {
        if {[get_full_name $clock] in $clocks} {
          lappend pins $pin
          break
        }
      }
    }
    set twin_master [[$twin getMaster] getName]
    set tried {}
    set latest_of {}
    foreach master [lsort -unique [list {*}$cts_buffers $twin_master]] {
      replace_cell [$buffer getName] $master
      estimate_parasitics -placement
      set latest [tree_latest $pins]
      set slew [worst_sink_slew $leaf]
      lappend tried [format "%s %.4f ns, slew %.3f ns" $master $latest $slew]
      if {$slew <= $cts_slew_limit} {
        dict set latest_of $master $latest
      }
    }
    if {![dict size $latest_of]} {
      error "clock: no CTS buffer drives [$leaf getName] within the slew limit"
    }
    set best [tcl::mathfunc::min {*}[dict values $latest_of]]
    set chosen ""
    foreach master [list $twin_master {*}$cts_buffers] {
      if {[dict exists $latest_of $master] && [dict get $latest_of $master] <= $best + 0.001} {
        set chosen $master
        break
      }
    }
    replace_cell [$buffer getName] $chosen
    puts $report "[$buffer getName] takes $chosen; latest arrival of [join $clocks {, }]: [join $tried {; }]"
  }
  estimate_parasitics -placement
}

# Each new leaf buffer goes into the fill nearest its twin.
set targets {}
foreach {buffer twin} $split_buffers {
  lappend targets $buffer {*}[centre_of $twin]
}
set removed {}
set filled  {}
if {[llength $targets]} {
  find_gaps
  set removed [place_in_gaps $targets]
  set movable [lmap {buffer twin} $split_buffers {set buffer}]
  puts $report "[legalize_added $movable] new leaf buffers moved by the legalizer"
  size_split_buffers $report
  set filled [refill ${eco_prefix}fill_clock_ $fill_cells]
  global_connect
}
check_placement -verbose

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts $report "leaves that gained sinks"
dict for {leaf names} $joined {
  set net [$block findNet $leaf]
  puts $report [format "  %-50s %2d sinks, %2d new" $leaf [llength [net_loads $net]] [llength $names]]
}
puts $report "$leaf_count new leaf buffers"
foreach {buffer twin} $split_buffers {
  puts $report "  [$buffer getName] [[$buffer getMaster] getName] beside [$twin getName]"
}
fill_summary $report "clock" $removed $filled

# The clock nets whose sinks' timing the ECO changed: each leaf that
# gained a sink, and every sibling of a new leaf buffer, whose parent net
# took one more load
set scope [dict keys $joined]
foreach {buffer twin} $split_buffers {
  foreach iterm [net_loads [[$buffer findITerm A] getNet]] {
    set sibling [[$iterm getInst] findITerm X]
    if {$sibling ne "NULL" && [$sibling getNet] ne "NULL"} {
      lappend scope [[$sibling getNet] getName]
    }
  }
}
set channel [open $eco_dir/clock_scope.txt w]
puts $channel [join [lsort -unique $scope] \n]
close $channel
close $report

write_db $eco_dir/clock.odb
