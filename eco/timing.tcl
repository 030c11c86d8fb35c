# ==========================================================================
# timing.tcl  Hold and setup repair for one mode and corner
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/eco_nets.tcl
source eco/settings.tcl
source eco/common.tcl
source eco/gaps.tcl
set_thread_count $thread_count

set mode   [eco_setting ECO_MODE func]
set corner [eco_setting ECO_CORNER slow]
set input  [eco_setting ECO_INPUT $eco_dir/scan.odb]
set output [eco_setting ECO_OUTPUT $eco_dir/timing_${mode}_$corner.odb]
set report [open $eco_dir/timing_${mode}_$corner.txt w]

# A divided clock's latency mixes the corners of one session, so each
# session loads one corner, as sign-off times them.
read_db $input
read_kit_libs [list $corner]
set ::clock_tree_built 1
read_sdc sdc/ddc_$mode.sdc
set_kit_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Nets that the ECO left as they were keep sign-off's extraction of the
# start layout; new nets and nets whose pins changed are estimated from
# the placement. The resizer works on estimates and does not take the
# block for routed.
lassign $corner_suffix($corner) spef_name
estimate_parasitics -placement
read_spef $eco_start_spef/$spef_name.spef
proc ::design_is_routed {args} {
  return 0
}
proc estimate_eco_nets {} {
  set count 0
  foreach net [changed_nets $::eco_dir/start_nets.txt] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ni {"" NULL}} {
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  sta::delays_invalid
  return $count
}
puts $report "$mode $corner: [estimate_eco_nets] nets estimated, the others from [file tail $spef_name].spef"

# --------------------------------------------------------------------------
# Scope
# --------------------------------------------------------------------------

# Hold is repaired on every path that a new register, a leaf that gained a
# sink, a sibling of a new leaf buffer or the added logic launches or
# captures. Paths between other start registers, ports and macros are
# left as sign-off passed them: their hold is set false in this session.
set scope {}
foreach inst [added_insts $block] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set scope $inst 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [net_loads [$iterm getNet]] {
      if {[[$load getInst] findITerm CLK] ne "NULL"} {
        dict set scope [$load getInst] 1
      }
    }
  }
}
foreach name [read_lines $eco_dir/clock_scope.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "timing: clock net $name is not in the database"
  }
  foreach iterm [net_loads $net] {
    dict set scope [$iterm getInst] 1
  }
}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$inst findITerm CLK] ne "NULL" || [$master isBlock]) && ![dict exists $scope $inst]} {
    lappend outside [sta::find_instance [$inst getName]]
  }
}
set outside_cells $outside
set_false_path -hold -from [concat $outside_cells [all_inputs]] -to [concat $outside_cells [all_outputs]]
puts $report "hold scope: [dict size $scope] clocked cells, [llength $outside] left out"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Hold repair only inserts delay cells. Resizing is for the added cells
# alone, so the start cells are untouchable while the design and setup
# are repaired, and checked after the session.
proc hold_start_cells {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_added $inst]} {
      $inst setDoNotTouch $flag
    }
  }
}

proc worst_slacks {label} {
  global report
  set line [format "%-22s" $label]
  foreach kind {max min} title {setup hold} {
    set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      append line " $title: no path"
    } else {
      append line [format " %s %7.3f ns at %s" $title [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $report $line
}
worst_slacks "before repair"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}

# --------------------------------------------------------------------------
# Slew of the changed nets
# --------------------------------------------------------------------------

# The start layout passed sign-off's slew limit, but a net that the ECO
# changed is routed again in full and can come out longer than its
# estimate: r39's ECO layout had 31 pins over the limit at the slow corner
# (_074182_/A, 2.534 ns against 2.507 ns), which this session did not
# look at. Each changed net with a load over (1 - eco_slew_margin) of the
# library's limit on the estimate gets a buffer beside its driver that
# takes the loads further than eco_limit_distance from it, as 1.0's ECO
# rounds split the nets that sign-off found over a limit. The driver is
# left as it is, as it may be a start cell; a port's net gets the
# resizer's repeaters.
proc library_slew_limit {corner} {
  set channel [open [lindex [corner_libs $corner] 0]]
  set text [read $channel]
  close $channel
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    error "timing: no default_max_transition in [lindex [corner_libs $corner] 0]"
  }
  return $limit
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc split_slow_nets {report} {
  global eco_prefix eco_slew_margin eco_limit_buffer eco_limit_distance corner
  set block  [ord::get_db_block]
  set limit  [library_slew_limit $corner]
  set bound  [expr {$limit * (1.0 - $eco_slew_margin)}]
  set reach  [expr {round($eco_limit_distance * [$block getDbUnitsPerMicron])}]
  set slow   {}
  foreach net [changed_nets $::eco_dir/start_nets.txt] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set worst [worst_load_slew $net]
    if {$worst > $bound} {
      lappend slow [list $net $worst]
    }
  }
  puts $report [format "slew: %d changed nets with a load over %.3f ns (limit %.4f ns, margin %.0f%%)" \
    [llength $slow] $bound $limit [expr {$eco_slew_margin * 100}]]
  set serial 0
  foreach entry $slow {
    lassign $entry net worst
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      # A port's net has no cell to split beside: the resizer puts
      # repeaters along it, to the same margin. r39's misses were all on
      # scan_mode, a port's net across the block with 125 pins, which the
      # ECO gave a load and so routed again in full.
      set loads [lmap iterm [net_loads $net] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set count [llength [$block getInsts]]
      set percent [expr {$eco_slew_margin * 100}]
      rsz::repair_net_cmd [sta::find_net [$net getName]] 0 $percent $percent
      set after 0.0
      foreach pin $loads {
        set after [expr {max($after, [get_property $pin slew_max])}]
      }
      puts $report [format "slew net %s: %.3f ns, driven by a port; %d repeaters along it: %.3f ns" \
        [$net getName] $worst [expr {[llength [$block getInsts]] - $count}] $after]
      continue
    }
    lassign [centre_of [$driver getInst]] x y
    set far {}
    foreach iterm [net_loads $net] {
      lassign [centre_of [$iterm getInst]] lx ly
      if {abs($lx - $x) + abs($ly - $y) > $reach} {
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $far]} {
      puts $report [format "slew net %s: %.3f ns, no load beyond %s um: left" [$net getName] $worst $eco_limit_distance]
      continue
    }
    while {[$block findInst ${eco_prefix}limit_$serial] ne "NULL"} {
      incr serial
    }
    set name ${eco_prefix}limit_$serial
    insert_buffer -buffer_cell $eco_limit_buffer -load_pins $far \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net ${name}_net]
    sta::delays_invalid
    puts $report [format "slew net %s: %.3f ns; %s (%s) beside its driver takes %d of its loads: %.3f ns" \
      [$net getName] $worst $name $eco_limit_buffer [llength $far] [expr {max([worst_load_slew $net], \
      [worst_load_slew [$block findNet ${name}_net]])}]]
  }
}

if {$mode eq "func" && $corner eq "slow"} {
  split_slow_nets $report
  hold_start_cells 1
  repair_timing -setup -skip_last_gasp -skip_buffer_removal
  hold_start_cells 0
  worst_slacks "after setup repair"
}
repair_timing -hold -hold_margin $hold_margin
worst_slacks "after hold repair"

# Cells of this session get the ECO prefix, so that later stages know them.
set new_cells {}
set serial 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} continue
  while {[$block findInst ${eco_prefix}${mode}_${corner}_$serial] ne "NULL"} {
    incr serial
  }
  $inst rename ${eco_prefix}${mode}_${corner}_$serial
  lappend new_cells $inst
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match $eco_prefix* [$net getName]]} {
      $net rename [$inst getName]_net
    }
  }
}
puts $report "[llength $new_cells] cells added by the repair"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set removed {}
set filled  {}
if {[llength $new_cells]} {
  find_gaps
  set targets {}
  foreach inst $new_cells {
    lappend targets $inst {*}[centre_of $inst]
  }
  set removed [place_in_gaps $targets]
  puts $report "[legalize_added $new_cells] repair cells moved by the legalizer"
  set filled [refill ${eco_prefix}fill_${mode}_${corner}_ $fill_cells]
  global_connect
}
check_placement -verbose
fill_summary $report "repair $mode $corner" $removed $filled

# Start cells must keep their masters and places.
lassign [start_cell_changes $eco_dir/start_cells.txt] changes fill_removed
foreach line $changes {
  puts $report "start cell $line"
}
set changed [llength $changes]
puts $report "$changed start cells moved, resized or removed; $fill_removed start fill cells removed so far"

estimate_eco_nets
worst_slacks "after placement"
close $report

if {$changed} {
  error "timing: $changed start cells changed"
}
write_db $output
