# ==========================================================================
# clock_pads.tcl  Tree sinks, branch pads and root delay pads
# ==========================================================================

# --------------------------------------------------------------------------
# Tree sinks
# --------------------------------------------------------------------------

# Register clock pins below a net, through buffers, inverters and clock
# gates; another multiplexer or a divider ends the walk. Macro clock pins
# are kept apart, as they are brought in early.
proc sinks_below {net} {
  set registers {}
  set macros    {}
  set nets      [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock]} {
        lappend macros "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match *lgcp* $name] || [regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match "$::divider_prefix*" [$inst getName]]} {
        continue
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return [list $registers $macros]
}

proc tree_sinks {mux_name} {
  sinks_below [[[[ord::get_db_block] findInst $mux_name] findITerm X] getNet]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc spread {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property [get_pins $pin] arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Midway between the earliest and the latest arrival
proc middle_arrival {pins} {
  lassign [spread $pins] early late
  return [expr {($early + $late) / 2.0}]
}

# --------------------------------------------------------------------------
# Pads
# --------------------------------------------------------------------------

# The input of a register tree's root, behind the root buffers, repeaters
# and pads on the way from its multiplexer (for clk_adc, behind the buffers
# that also feed the divider tap)
proc register_tree_root {mux} {
  set nets [list [[$mux findITerm X] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match $::register_root_pattern [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(clock_(root|tap|pad|repeater)|delaybuf)_} [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  error "balance: no register tree root below [$mux getName]"
}

# The register tree's root with its twins, which share its input net
proc register_tree_roots {mux} {
  set roots {}
  foreach iterm [[[register_tree_root $mux] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match $::register_root_pattern [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  return $roots
}

# A pad in front of one twin moves only its part of the tree, as in r36, so
# twinned roots get one root buffer in front of them all, once, before the
# branches are padded, and the tree's pads go in front of that.
proc register_tree_input {mux tree} {
  set roots [register_tree_roots $mux]
  if {[llength $roots] == 1} {
    return [lindex $roots 0]
  }
  set driver [pin_driver [lindex $roots 0]]
  if {[string match clock_root_merge_* [$driver getName]]} {
    return [$driver findITerm A]
  }
  lassign [[lindex $roots 0] getAvgXY] found x y
  insert_buffer -buffer_cell $::cts_root_buffer \
    -load_pins [get_pins [lmap root $roots {string cat [[$root getInst] getName] / [[$root getMTerm] getName]}]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_root_merge_$tree -net_name clock_root_merge_${tree}_net
  set merge [pin_driver [lindex $roots 0]]
  puts "clock pads: [llength $roots] roots of $tree behind [$merge getName]"
  return [$merge findITerm A]
}

# Parasitics after each pad: estimates before routing; on a routed
# database the pad's short new nets stay unannotated.
set pad_update {estimate_parasitics -placement}

# The last cell of a chain of pads, or the cell itself
proc past_pads {inst} {
  while {[regexp {^clock_pad_} [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  return $inst
}

# The cell that drives a pin's net; insert_buffer makes its own names.
proc pin_driver {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "clock pads: nothing drives [[$iterm getInst] getName]"
}

# Takes a pad out again, its load back on its input net
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set out   [[$pad findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
}

# Delay cells go in front of one load pin, beside it, coarse first, until
# the measure (mean_arrival or middle_arrival) of the sinks is within the
# tolerance of the target. The cell that drove the load drives the chain.
# Each cell's delay is learnt from its last pad here, as a pad's delay
# depends on the load that it drives.
# A pad that moves the arrival by less than the pad effect is taken out and
# ends the chain, so that a pad which cannot reach the sinks does not
# repeat without end.
proc pad_load {load sinks target label {measure mean_arrival} {update {}}} {
  global pad_cells pad_tolerance pad_effect pad_count report mode
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set shown     $load_name
  lassign [$load getAvgXY] found x y
  set where [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set cells [dict keys $pad_cells]
  set delay $pad_cells
  set now   [$measure $sinks]
  set start $now
  set pads  0

  # A load heavier than the pad driver's input gets the pad driver in front
  # of it first, so that no delay cell drives it: a delay cell on a buf_16
  # input gave 0.15 ns of slew.
  set cell  [[[$load getInst] getMaster] getName]
  set heavy [get_property [lindex [get_lib_pins */$cell/[[$load getMTerm] getName]] 0] capacitance]
  set light [get_property [lindex [get_lib_pins */$::pad_driver/A] 0] capacitance]
  if {$target - $now > $pad_tolerance && $heavy > $light} {
    incr pad_count
    set name clock_pad_${mode}_$pad_count
    insert_buffer -buffer_cell $::pad_driver -load_pins [get_pins $load_name] -location $where \
      -buffer_name $name -net_name ${name}_net
    eval $update
    set now  [$measure $sinks]
    set load [[pin_driver $load] findITerm A]
    set load_name "[[$load getInst] getName]/A"
    incr pads
  }

  # A cell that would overshoot the target by more than the tolerance gives
  # way to a smaller one, by its delay as last measured; the smallest goes
  # in only where it brings the sinks nearer the target, and comes out again
  # if, as measured, it did not.
  while {[llength $cells]} {
    set cell [lindex $cells 0]
    set gap  [expr {$target - $now}]
    set last [expr {[llength $cells] == 1}]
    set over [expr {[dict get $delay $cell] - $gap}]
    if {$gap <= $pad_tolerance || (!$last && $over > $pad_tolerance) || ($last && abs($over) >= $gap)} {
      set cells [lrange $cells 1 end]
      continue
    }
    incr pad_count
    set name clock_pad_${mode}_$pad_count
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_name] -location $where \
      -buffer_name $name -net_name ${name}_net
    eval $update
    set next [$measure $sinks]
    if {$next - $now < $pad_effect || ($last && abs($target - $next) >= $gap)} {
      remove_pad [pin_driver $load]
      eval $update
      puts $report [format "%-8s %-5s at %-32s pad %s moved the sinks by %.3f ns and was taken out" \
        $label $mode $shown $cell [expr {$next - $now}]]
      break
    }
    incr pads
    dict set delay $cell [expr {$next - $now}]
    set now $next
  }
  puts $report [format "%-8s %-5s at %-32s %2d pads, %6.3f ns -> %6.3f ns, target %6.3f ns" \
    $label $mode $shown $pads $start $now $target]
  return $now
}

# The root pads of a tree: at its multiplexer's functional (A0) or scan
# (A1) input, or at its register tree's root ("tree"). A pad on the
# functional input moves only the functional mode, one on the scan input
# only the shift mode.
proc pad_to {tree pin target {measure mean_arrival}} {
  global clock_mux sinks
  set mux [[ord::get_db_block] findInst $clock_mux($tree)]
  if {$pin eq "tree"} {
    set load [register_tree_input $mux $tree]
  } elseif {$pin eq "macros"} {
    set load [macro_tree_root]
    set tree clk_adc_macros
  } else {
    set load [$mux findITerm $pin]
  }
  pad_load $load $sinks($tree) $target $tree $measure $::pad_update
}

set trees {clk_adc clk_dec clk_ring clk_tx}

proc find_tree_sinks {report} {
  global trees clock_mux sinks macro_sinks
  foreach tree $trees {
    lassign [tree_sinks $clock_mux($tree)] sinks($tree) macro_sinks($tree)
    if {![llength $sinks($tree)]} {
      error "clock pads: no register below $clock_mux($tree)"
    }
    puts $report [format "%-8s %5d registers, %2d macro clock pins" $tree \
      [llength $sinks($tree)] [llength $macro_sinks($tree)]]
  }
  set sinks(clk_adc_macros) $macro_sinks(clk_adc)
}

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# Below a register tree's root, a cell whose registers spread over at most
# the branch spread is a branch; a wider one is looked into. The early
# branches are padded at their input to the latest branch's mean, which
# leaves each tree with about the spread of its widest branch. The mean of
# a tree cannot end past its insertion target, so neither does the branches'
# target; branches later than that stay as they are.
proc tree_branches {net} {
  global branch_spread
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]
        || ([string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set out [$pin getNet]
        }
      }
      set registers [lindex [sinks_below $out] 0]
      if {![llength $registers]} continue
      lassign [spread $registers] early late
      if {$late - $early <= $branch_spread} {
        lappend found [list $iterm $registers]
      } else {
        lappend found {*}[tree_branches $out]
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend found [list $iterm [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $found
}

proc pad_branches {tree {target ""}} {
  global clock_mux report
  set mux  [[ord::get_db_block] findInst $clock_mux($tree)]
  register_tree_input $mux $tree
  set branches {}
  foreach root [register_tree_roots $mux] {
    lappend branches {*}[tree_branches [[[$root getInst] findITerm X] getNet]]
  }
  set latest 0.0
  foreach branch $branches {
    set latest [expr {max($latest, [mean_arrival [lindex $branch 1]])}]
  }
  set latest [expr {min($latest, $::insertion_target($tree) + $::pad_tolerance)}]
  if {$target ne ""} {
    set latest $target
  }
  set padded 0
  foreach branch $branches {
    lassign $branch load registers
    if {[mean_arrival $registers] < $latest - $::pad_tolerance} {
      pad_load $load $registers $latest $tree
      incr padded
    }
  }
  puts $report [format "%-8s %-5s %d branches, %d padded to %.3f ns" $tree $::mode [llength $branches] $padded $latest]
}

# A tree whose mean must meet a target more closely than one pad moves a
# branch: its branches, earliest first, are padded towards the target one
# at a time, each only where its share of the sinks keeps the tree's mean
# within half the tolerance past the target, until the mean is within half
# the tolerance short of it.
proc pad_tree_mean {tree target} {
  global clock_mux report sinks
  set mux [[ord::get_db_block] findInst $clock_mux($tree)]
  register_tree_input $mux $tree
  set branches {}
  foreach root [register_tree_roots $mux] {
    foreach branch [tree_branches [[[$root getInst] findITerm X] getNet]] {
      lappend branches [list [mean_arrival [lindex $branch 1]] {*}$branch]
    }
  }
  set count  [llength $sinks($tree)]
  set padded 0
  foreach branch [lsort -real -index 0 $branches] {
    lassign $branch early load registers
    set mean [mean_arrival $sinks($tree)]
    if {$mean >= $target - $::pad_tolerance / 2.0} break
    set step [expr {($target - $early) * [llength $registers] / double($count)}]
    if {$early >= $target || $mean + $step > $target + $::pad_tolerance / 2.0} continue
    pad_load $load $registers $target $tree
    incr padded
  }
  puts $report [format "%-8s %-5s %d of %d branches padded, mean %.3f ns, target %.3f ns" $tree $::mode \
    $padded [llength $branches] [mean_arrival $sinks($tree)] $target]
}

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# Functional mode: each tree to its insertion target from its port
proc pad_functional_trees {{with_macros 0}} {
  global insertion_target sinks
  foreach tree {clk_dec clk_ring clk_tx} {
    pad_to $tree A0 $insertion_target($tree)
  }

  # clk_dec stays the planned offset behind clk_adc at the crossing
  # registers, so clk_adc's target rises with a late clk_dec.
  set offset [expr {$insertion_target(clk_dec) - $insertion_target(clk_adc)}]
  set target [expr {max($insertion_target(clk_adc), [mean_arrival $sinks(clk_dec)] - $offset)}]
  pad_to clk_adc tree $target

  # The SRAM clock pins lead the registers by a set margin.
  if {!$with_macros} return
  pad_to clk_adc macros [expr {[mean_arrival $sinks(clk_adc)] - $::macro_lead}]
}

proc report_trees {report mode} {
  global trees sinks macro_sinks
  foreach tree $trees {
    lassign [spread $sinks($tree)] early late
    set line [format "%-8s %-5s registers mean %6.3f ns, %6.3f to %6.3f ns" $tree $mode \
      [mean_arrival $sinks($tree)] $early $late]
    if {[llength $macro_sinks($tree)]} {
      lassign [spread $macro_sinks($tree)] early late
      append line [format ", macros %6.3f to %6.3f ns" $early $late]
    }
    puts $report $line
  }
}
