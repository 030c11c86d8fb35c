# ==========================================================================
# eco_shift.tcl  Shift-mode hold repair and the ECO's routing
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
source flow/clock_pads.tcl
source flow/eco_nets.tcl
source flow/macro_diode_repair.tcl
set_thread_count $thread_count

set eco_spef   [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/eco_signoff_1/parasitics"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/eco.odb"}]
read_db $build_dir/eco_func.odb
read_kit_libs {slow fast}
set ::clock_tree_built 1
read_sdc sdc/ddc_shift.sdc
set_kit_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_signoff_parasitics

set block  [ord::get_db_block]
set report [open $report_dir/eco_shift.txt w]
puts $report "shift, before its repair"
report_hold_summary $report

# --------------------------------------------------------------------------
# Shift pads
# --------------------------------------------------------------------------

# The scan inputs of the root multiplexers were padded on placement
# estimates. On the extracted block the trees end apart again, so each is
# padded to the latest one; the functional inputs are not touched.
set pad_update {}
set pad_count  0
set mode       shift
find_tree_sinks $report
for {set round 0} {$round < 2} {incr round} {
  set latest 0.0
  foreach tree $trees {
    set latest [expr {max($latest, [mean_arrival $sinks($tree)])}]
  }
  foreach tree $trees {
    pad_to $tree A1 $latest
  }
}
report_trees $report shift

# --------------------------------------------------------------------------
# bb_clk in shift
# --------------------------------------------------------------------------

# In shift bb_clk carries scan_clk from the clk_dec tree's upper levels,
# ahead of the registers' mean arrival that its hold counts from. The tree
# is the data here, so hold repair does not touch it: delay cells go in
# front of the port's output buffer until the hold is met.
set port_driver [[lindex [[[$block findBTerm bb_clk] getNet] getITerms] 0] getInst]
set driver_in   "[$port_driver getName]/A"
lassign [$port_driver getLocation] x y
set count 0
while {[set slack [get_property [get_ports bb_clk] slack_min]] < $hold_margin && $count < 8} {
  incr count
  insert_buffer -buffer_cell $bb_clock_pad -load_pins [get_pins $driver_in] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name bb_clock_pad_$count -net_name bb_clock_pad_${count}_net
}
puts $report [format "bb_clk: %d delay cells, hold slack %.3f ns" $count \
  [get_property [get_ports bb_clk] slack_min]]

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------

# As in the functional ECO, the hold repair works on placement estimates
# and sees the changed nets with wires.
resizer_on_estimates
estimate_changed_nets
repair_timing -hold -hold_margin $hold_margin

# Hold cells are weak, and some drive long wires into the SRAM pins, whose
# slew limit is 0.6 ns at the slow corner: the nets are buffered again.
repair_design -slew_margin 20 -cap_margin 20

# The round's buffers can leave an SRAM pin, or a gate that an SRAM drives,
# on a net without its diode: each gets one back (flow/macro_diode_repair.tcl),
# legalized with the round's other cells, and its net is routed below.
repair_macro_diodes $antenna_diode macro_antenna_eco_ $report
global_connect
detailed_placement
puts $report "shift, after its repair"
report_hold_summary $report

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Every net whose pins changed in either ECO session (a new, moved,
# resized or flipped cell, or a pin moved to another net) loses its wires.
# The guides are then made again for the whole block, and the detailed
# router keeps the clean wires and routes the rest; the incremental global
# router left the nets of new hold buffers without guides.
set changed [changed_nets $build_dir/eco_nets.txt]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "[llength $changed] nets routed again"

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
detailed_route \
  -droute_end_iter $droute_iterations \
  -output_drc      $report_dir/eco_drc.rpt \
  -verbose 1

# Each cell's place, to tell whether a legalization moved any
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [$inst getLocation]
  }
  return $places
}

# The pin access of the whole block took 5 to 6 minutes of each detailed
# route, also in the antenna rounds, where only a few diodes come in. As
# long as the legalization moves no cell, the access of the first route is
# kept (the diodes' pins were reached without it in round 3).
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set places [cell_places]
  detailed_placement
  set access [expr {[cell_places] eq $places ? "-no_pin_access" : ""}]
  detailed_route -droute_end_iter $droute_iterations -verbose 1 {*}$access
}
check_antennas -report_file $report_dir/eco_antenna.rpt

# No net with two or more pins may be left without wires. A net that the
# router passed over gets one more global and detailed route.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  puts $report "nets without wires after the detailed route: $unrouted"
  global_route -congestion_iterations 100
  detailed_route -droute_end_iter $droute_iterations -verbose 1
  set unrouted [unrouted_nets]
}
puts $report "[llength $unrouted] nets without wires"
if {[llength $unrouted]} {
  close $report
  write_db [file rootname $eco_output]_unrouted.odb
  error "eco_shift: nets without wires: $unrouted"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
close $report

write_db $eco_output
