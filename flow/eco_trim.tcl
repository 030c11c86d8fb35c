# ==========================================================================
# eco_trim.tcl  Clock pads resized on the extracted block
# ==========================================================================
# flow/eco_clock.tcl chooses a new pad on estimates of the pad's nets, and
# the legalized and routed pad can move a tree by more than its trial did
# (r41: clk_tx's buf_1 pad, 27 um from its multiplexer after legalizing,
# moved the tree by 0.145 ns where its trial gave 0.091 ns, and left it at
# 2.834 ns, over its window of 2.774 +- 0.05 ns). This step reads sign-off's
# parasitics of a routed database at the slow corner in function mode and,
# for each tree of eco_clock_trees whose mean in the clock report's
# measure lies more than half the tolerance from its target:
#
# - finds the chain of pads in front of its multiplexer's functional
#   input: buffers of the tree stage or of the clock step, each driving
#   only the next, up to trim_chain_length of them;
# - times every choice of trim_cells for the cells of that chain on the
#   wires as extracted, each cell swapped in place, and keeps the choice
#   whose mean is nearest the target, with the fewest cells changed among
#   those within trim_equal of it, where it brings the mean nearer by at
#   least the pad effect.
#
# The session loads sign-off's parasitics alone, which a swap keeps (with
# estimates loaded, a swap drops the parasitics of the cell's nets). The
# measure must return to its start once the chain has its cells back, and
# the chosen cells must read the same after sign-off's parasitics are read
# again.
#
# The resized cells are legalized alone and their nets routed again. A
# resize keeps the wires, so its measure is that of the routed result but
# for the legalizer's move of the cell and the new pin shapes. Sign-off's
# timing judges the result, and the step runs again on that judgement
# (scripts/eco_clock.sh). Used by the 150 MHz grade's flow
# (grade/8-clock.patch).
source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
source flow/clock_pads.tcl
source flow/eco_nets.tcl
source flow/eco_route.tcl
source flow/eco_judged.tcl

set_thread_count $thread_count

set trim_input  $::env(TRIM_INPUT)
set trim_spef   $::env(TRIM_SPEF)
set trim_output $::env(TRIM_OUTPUT)
set trim_tag    $::env(TRIM_TAG)

# The cells a chain's pads may be, the pads looked at in front of a
# multiplexer, and the nearness within which the choice with fewer changes
# is kept
set trim_cells        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trim_chain_length 5
set trim_equal        0.005

read_judged $trim_input $trim_spef 0
lassign $corner_suffix(slow) suffix

set block  [ord::get_db_block]
set report [open $report_dir/$trim_tag.txt w]
puts $report "func, slow corner, sign-off's parasitics of $trim_input"
set signature_file $build_dir/${trim_tag}_nets.txt
set statuses [record_before_edit $signature_file]

# The pads in front of a multiplexer's functional input, nearest first: a
# buffer of the tree stage (clock_pad_*) or of the clock step
# (eco_clock_pad_*) whose output drives nothing else
proc pad_chain {mux_name} {
  global trim_chain_length
  set load  [[[ord::get_db_block] findInst $mux_name] findITerm A0]
  set chain {}
  while {[llength $chain] < $trim_chain_length} {
    # A net that a port drives has no driving cell: the chain ends there.
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""
        || ![regexp {^(eco_)?clock_pad_} [$driver getName]]
        || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    set loads 0
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    lappend chain $driver
    set load [$driver findITerm A]
  }
  return $chain
}

proc swap_to {inst cell} {
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
}

# Every choice of cells for a chain, as lists of cell names in chain order
proc choices {length} {
  global trim_cells
  if {$length == 0} {
    return [list {}]
  }
  set found {}
  foreach rest [choices [expr {$length - 1}]] {
    foreach cell $trim_cells {
      lappend found [concat $rest [list $cell]]
    }
  }
  return $found
}

find_tree_sinks $report
set resized {}
foreach tree $eco_clock_trees {
  set target $insertion_target($tree)
  set now    [report_mean $sinks($tree)]
  if {abs($target - $now) <= $pad_tolerance / 2.0} {
    puts $report [format "%-8s %.4f ns, target %.3f ns: within half the tolerance, left" $tree $now $target]
    continue
  }
  set chain [pad_chain $clock_mux($tree)]
  if {![llength $chain]} {
    puts $report [format "%-8s %.4f ns, target %.3f ns: no pad in front of its multiplexer, left" $tree $now $target]
    continue
  }
  set built [lmap inst $chain {[$inst getMaster] getName}]
  puts $report [format "%-8s %.4f ns, target %.3f ns; pads in front of its multiplexer: %s" $tree $now $target \
    [join [lmap inst $chain cell $built {format "%s (%s)" [$inst getName] $cell}] ", "]]

  set tried {}
  foreach choice [choices [llength $chain]] {
    foreach inst $chain cell $choice {
      swap_to $inst $cell
    }
    set changes 0
    foreach cell $choice was $built {
      if {$cell ne $was} {
        incr changes
      }
    }
    lappend tried [list [expr {abs($target - [report_mean $sinks($tree)])}] $changes $choice]
  }
  foreach inst $chain cell $built {
    swap_to $inst $cell
  }
  set back [report_mean $sinks($tree)]
  if {abs($back - $now) > 0.0005} {
    close $report
    error [format "eco_trim: %s reads %.4f ns with its cells given back, %.4f ns before the trials" $tree $back $now]
  }
  set nearest [lindex [lsort -real -index 0 $tried] 0 0]
  set best ""
  foreach entry [lsort -integer -index 1 [lsort -real -index 0 $tried]] {
    if {[lindex $entry 0] <= $nearest + $trim_equal} {
      set best $entry
      break
    }
  }
  lassign $best gap changes choice
  puts $report [format "%-8s %d choices timed; the nearest %.4f ns from the target; taken %.4f ns from it with %d cells changed: %s" \
    $tree [llength $tried] $nearest $gap $changes [join $choice " "]]
  if {abs($target - $now) - $gap < $pad_effect || $changes == 0} {
    puts $report [format "%-8s nearer by less than the pad effect (%.3f ns): left" $tree $pad_effect]
    continue
  }
  foreach inst $chain cell $choice was $built {
    if {$cell ne $was} {
      swap_to $inst $cell
      lappend resized $inst
      puts $report [format "%-8s %s: %s to %s" $tree [$inst getName] $was $cell]
    }
  }
  set trimmed [report_mean $sinks($tree)]
  read_spef $trim_spef/$suffix.spef
  set again [report_mean $sinks($tree)]
  if {abs($again - $trimmed) > 0.0005} {
    close $report
    error [format "eco_trim: %s reads %.4f ns with sign-off's parasitics read again, %.4f ns in its trial" $tree $again $trimmed]
  }
  puts $report [format "%-8s %.4f ns on the extracted wires" $tree $again]
}
puts $report "[llength $resized] cells resized"

if {![llength $resized]} {
  close $report
  write_db $trim_output
  exit
}

# A resized cell is legalized alone, and its nets lose their wires so that
# the router joins the new pin shapes.
set trimmed_nets {}
foreach inst $resized {
  dict unset statuses [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $trimmed_nets} {
      lappend trimmed_nets $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts $report "[llength $trimmed_nets] nets of the resized cells routed again: [lmap net $trimmed_nets {$net getName}]"
place_and_route_edit $statuses $signature_file $trim_tag $report

set unrouted {}
foreach net $trimmed_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $report "[llength $unrouted] nets of the resized cells without wires"
if {[llength $unrouted]} {
  close $report
  error "eco_trim: nets without wires: $unrouted"
}
foreach inst $resized {
  lassign [$inst getLocation] x y
  puts $report [format "%s at (%.2f, %.2f) um after legalizing" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report
write_db $trim_output
