# ==========================================================================
# eco_clock.tcl  Clock pads on the routed block, on sign-off's parasitics
# ==========================================================================
# The trees are padded before routing, on estimates, in the pads' measure
# (flow/clock_pads.tcl). Routing and the ECO rounds move them, and two
# kinds of miss can be left on the routed block:
#
# - a tree's insertion outside its window round the target, in the clock
#   report's measure: the mean, over the tree's registers, of the midpoint
#   between early and late arrival at the slow corner in function mode, on
#   the extracted block (r40: clk_tx at 2.689 ns against 2.774 +- 0.05 ns);
# - a setup endpoint that the resizer could not mend, where a long wire
#   runs into the capture register (r40: u_chfilt.u_coef_bank1.u_mem/
#   A_DOUT[36] to coef_capture[1][36], -0.0116 ns, 173 fF on the bank's
#   pin buffer), while the paths that the register launches have setup to
#   spare (1.82 ns).
#
# This step reads sign-off's parasitics of its input at the slow corner in
# function mode, as sign-off times it, and:
#
# - pads each tree of eco_clock_trees at its multiplexer's functional
#   input (which leaves the shift mode as it is) with the one cell of
#   eco_clock_pad_cells that brings the mean nearest the target, where the
#   mean lies more than half the tolerance from it and that cell brings it
#   nearer by at least the pad effect;
# - puts one cell of eco_clock_pad_cells, the one of least delay that
#   lifts the slack to the ECO's setup margin, in front of the clock pin of
#   each register whose setup slack is under that margin, where every path
#   that the register launches keeps the margin and its own hold at this
#   corner keeps the hold margin.
#
# Each candidate is tried on estimates of the nets that it touches, which
# are estimated for the measure before it too, and taken out again. The
# hold of the pads' registers at the fast corner, in both modes, is left
# to the hold step that follows (flow/eco_hold.tcl), and the result to
# sign-off's timing (scripts/eco_clock.sh). Used by the 150 MHz grade's
# flow (grade/8-clock.patch).
source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
source flow/clock_pads.tcl
source flow/eco_nets.tcl
source flow/eco_route.tcl
source flow/eco_judged.tcl

set_thread_count $thread_count

set clock_input  $::env(CLOCK_INPUT)
set clock_spef   $::env(CLOCK_SPEF)
set clock_output $::env(CLOCK_OUTPUT)

# The cells a pad may be, least delay first
set eco_clock_pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

read_judged $clock_input $clock_spef

set block  [ord::get_db_block]
set report [open $report_dir/eco_clock.txt w]
puts $report "func, slow corner, sign-off's parasitics of $clock_input"
set signature_file $build_dir/eco_clock_nets.txt
set statuses [record_before_edit $signature_file]

# --------------------------------------------------------------------------
# Measures
# --------------------------------------------------------------------------

# Worst setup slack of the paths that a register launches
proc launch_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::delays_invalid
}

# A pad of the given cell in front of one load pin, beside it, on a clock
# net of its own; returns the pad
proc put_pad {load cell name} {
  lassign [$load getAvgXY] found x y
  if {!$found} {
    lassign [[$load getInst] getLocation] x y
  }
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  insert_buffer -buffer_cell $cell -load_pins [get_pins $load_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set pad [pin_driver $load]
  [[$pad findITerm X] getNet] setSigType CLOCK
  estimate_nets [list [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]]
  return $pad
}

proc take_out {pad} {
  set input [[$pad findITerm A] getNet]
  remove_pad $pad
  estimate_nets [list $input]
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

find_tree_sinks $report
set pad_serial 0
foreach tree $eco_clock_trees {
  set target $insertion_target($tree)
  set load   [[$block findInst $clock_mux($tree)] findITerm A0]
  estimate_nets [list [$load getNet]]
  set now  [report_mean $sinks($tree)]
  set best ""
  set best_mean $now
  if {abs($target - $now) > $pad_tolerance / 2.0} {
    foreach cell $eco_clock_pad_cells {
      set pad  [put_pad $load $cell eco_clock_pad_trial]
      set mean [report_mean $sinks($tree)]
      take_out $pad
      puts $report [format "%-8s trial %-14s %.4f ns" $tree $cell $mean]
      if {abs($target - $mean) < abs($target - $best_mean)} {
        set best $cell
        set best_mean $mean
      }
    }
  }
  if {$best ne "" && abs($target - $now) - abs($target - $best_mean) >= $pad_effect} {
    put_pad $load $best eco_clock_pad_$pad_serial
    incr pad_serial
    set after [report_mean $sinks($tree)]
    puts $report [format "%-8s %.4f ns, target %.3f ns: %s at its functional input, %.4f ns" \
      $tree $now $target $best $after]
  } else {
    puts $report [format "%-8s %.4f ns, target %.3f ns: left" $tree $now $target]
  }
}

# --------------------------------------------------------------------------
# Setup endpoints
# --------------------------------------------------------------------------

set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  lappend ends [list [get_full_name $pin] [get_property $path slack]]
}
puts $report "[llength $ends] register endpoints under the setup margin of $eco_setup_margin ns"

set padded 0
foreach end $ends {
  lassign $end pin_name slack
  set reg       [get_cells -of_objects [get_pins $pin_name]]
  set inst      [sta::sta_to_db_inst $reg]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
    puts $report [format "%s: %.4f ns, not a register's data pin: left" $pin_name $slack]
    continue
  }
  estimate_nets [list [$clock_pin getNet]]
  set taken ""
  foreach cell $eco_clock_pad_cells {
    set pad    [put_pad $clock_pin $cell eco_clock_pad_$pad_serial]
    set now    [get_property [get_pins $pin_name] slack_max]
    set launch [launch_slack $reg]
    set hold   [get_property [get_pins $pin_name] slack_min]
    if {$now >= $eco_setup_margin && $launch >= $eco_setup_margin && $hold >= $hold_margin} {
      set taken $cell
      incr pad_serial
      incr padded
      puts $report [format "%s: %.4f ns; %s in front of its clock pin: %.4f ns, launched paths %.4f ns, hold %.4f ns" \
        $pin_name $slack $cell $now $launch $hold]
      break
    }
    take_out $pad
    puts $report [format "%s: %s gives %.4f ns, launched paths %.4f ns, hold %.4f ns: taken out" \
      $pin_name $cell $now $launch $hold]
  }
  if {$taken eq ""} {
    puts $report [format "%s: %.4f ns, no pad keeps the margins: left" $pin_name $slack]
  }
}
puts $report "$padded register pads, $pad_serial pads in all"
puts $report "after the pads, on estimates of the new nets"
report_slack_summary $report

if {$pad_serial == 0} {
  close $report
  write_db $clock_output
  exit
}

place_and_route_edit $statuses $signature_file eco_clock $report
close $report

write_db $clock_output
