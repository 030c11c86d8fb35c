# ==========================================================================
# clock_pads.tcl  Tree sinks and root delay pads
# ==========================================================================

# --------------------------------------------------------------------------
# Tree sinks
# --------------------------------------------------------------------------

# Register clock pins below a root multiplexer, through buffers, inverters
# and clock gates; another multiplexer or a divider ends the walk. Macro
# clock pins are kept apart, as they are brought in early.
proc tree_sinks {mux_name} {
  set block [ord::get_db_block]
  set nets  [list [[[$block findInst $mux_name] findITerm X] getNet]]
  set registers {}
  set macros    {}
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
      } elseif {[string match *slgcp* $name] || [regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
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

# --------------------------------------------------------------------------
# Pads
# --------------------------------------------------------------------------

# Delay cells go in front of one multiplexer input, coarse first, until the
# tree's mean arrival is within the tolerance of its target. A pad on the
# functional input moves only the functional mode, one on the scan input
# only the shift mode.
# The input of the clk_adc register tree's first buffer, behind the root
# buffers that also feed the divider tap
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
      if {[regexp {^clock_(root|tap|pad)_} [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  error "balance: no register tree root below [$mux getName]"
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

# The input of the SRAM clock tree's first cell on the tap net, or of the
# first pad in front of it, so that a new pad goes ahead of the old ones
proc macro_tree_root {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_clk_adc* [$inst getName]]} {
      set tap [[$inst findITerm X] getNet]
    }
  }
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match "$::divider_prefix*" $name] || $name eq $::clock_mux(clk_dec)} continue
    if {[string match $::register_root_pattern [[past_pads [$iterm getInst]] getName]]} continue
    return $iterm
  }
  error "clock pads: no SRAM clock tree on the clk_adc tap"
}

proc pad_to {tree pin target} {
  global clock_mux sinks pad_cells pad_tolerance pad_count report mode
  set mux [[ord::get_db_block] findInst $clock_mux($tree)]
  if {$pin eq "tree"} {
    set load [register_tree_root $mux]
  } elseif {$pin eq "macros"} {
    set load [macro_tree_root]
    set tree clk_adc_macros
  } else {
    set load [$mux findITerm $pin]
  }
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  lassign [[$load getInst] getLocation] x y
  set where [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set cells [dict keys $pad_cells]
  set mean  [mean_arrival $sinks($tree)]
  set start $mean
  while {[llength $cells]} {
    set cell [lindex $cells 0]
    set gap  [expr {$target - $mean}]
    if {![info exists ::cell_delay($cell)]} {
      set ::cell_delay($cell) [dict get $pad_cells $cell]
    }
    if {$gap <= $pad_tolerance || $gap < 0.75 * $::cell_delay($cell)} {
      set cells [lrange $cells 1 end]
      continue
    }
    incr pad_count
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_name] -location $where \
      -buffer_name clock_pad_${mode}_$pad_count -net_name clock_pad_${mode}_${pad_count}_net
    eval $::pad_update
    set next [mean_arrival $sinks($tree)]
    set ::cell_delay($cell) [expr {$next - $mean}]
    set mean $next
  }
  puts $report [format "%-8s %-5s at %-32s mean %6.3f ns -> %6.3f ns, target %6.3f ns" \
    $tree $mode $load_name $start $mean $target]
  return $mean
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
