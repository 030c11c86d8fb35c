# ==========================================================================
# route.tcl  Routing of the nets that the ECO changed
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/eco_nets.tcl
source eco/settings.tcl
source eco/common.tcl
source eco/gaps.tcl
source flow/macro_diode_repair.tcl
set_thread_count $thread_count

read_db $eco_dir/timing.odb
read_kit_libs {slow fast}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block  [ord::get_db_block]
set report [open $eco_dir/route.txt w]

# --------------------------------------------------------------------------
# Diodes at the SRAMs
# --------------------------------------------------------------------------

# A buffer of the ECO's repair can leave an SRAM pin, or a gate that an
# SRAM drives, on a net without its diode. Each such target gets a diode
# back (flow/macro_diode_repair.tcl) in the fill nearest it, legalized with
# the start cells locked, and the fill is put back round it. Named as the
# ECO's antenna diodes, their nets are also routed again in full by
# eco/diodes.tcl.
set restored [repair_macro_diodes $antenna_diode ${eco_prefix}antenna_macro_ $report]
if {[llength $restored]} {
  set targets {}
  foreach inst $restored {
    lappend targets $inst {*}[centre_of $inst]
  }
  find_gaps
  set removed [place_in_gaps $targets]
  legalize_added $restored
  set filled [refill ${eco_prefix}fill_macro_diodes_ $fill_cells]
  fill_summary $report "macro diodes" $removed $filled
  global_connect
}

# --------------------------------------------------------------------------
# Global routes
# --------------------------------------------------------------------------

# A net is changed when it is new or its pins differ from the start in
# any way (a new, moved or flipped cell, or a pin moved to another net).
# Each loses its wires. The incremental global router, started on a
# database read from disk, found none of them edited (reconnected or moved
# in its session, it rerouted 0 nets, and new nets kept no guide), so the
# guides are made again for the whole block, with the start's capacity
# adjustments. The wires of the other nets stay.
set changed [changed_nets $eco_dir/start_nets.txt]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations 100 -congestion_report_file $eco_dir/route_congestion.rpt
puts $report "[llength $changed] changed nets routed again"

set channel [open $eco_dir/changed_nets.txt w]
foreach net $changed {
  puts $channel [$net getName]
}
close $channel

# --------------------------------------------------------------------------
# Detailed routes
# --------------------------------------------------------------------------

# The detailed router keeps the wires of the other nets where they are
# clean, and routes the changed ones in their new guides.
detailed_route \
  -droute_end_iter $droute_iterations \
  -output_drc      $eco_dir/route_drc.rpt \
  -verbose 1

# No net with two or more pins may be left without wires.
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
puts $report "[llength $unrouted] nets without wires after the detailed route"
if {[llength $unrouted]} {
  close $report
  error "route: nets without wires: [lrange $unrouted 0 19]"
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# repair_antennas takes out every fill cell of the block, which would
# move all the start fill. Each violating net instead gets a diode in the
# fill nearest its worst gate, and the changed nets are routed again.
set round 0
while {[check_antennas -report_file $eco_dir/antenna_$round.rpt] && $round < $antenna_rounds} {
  incr round
  set channel [open $eco_dir/antenna_[expr {$round - 1}].rpt]
  set violations [read $channel]
  close $channel
  set violated {}
  foreach line [split $violations \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line] && ![dict exists $violated $net_name]} {
      dict set violated $net_name $pin_name
    }
  }
  set targets {}
  set diodes  {}
  dict for {net_name pin_name} $violated {
    set net  [$block findNet $net_name]
    set gate [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$net eq "NULL" || $gate eq "NULL"} {
      error "route: antenna violation on $net_name at $pin_name not found"
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] \
      ${eco_prefix}antenna_${round}_[llength $diodes]]
    [$diode findITerm A] connect $net
    lappend targets $diode {*}[centre_of $gate]
    lappend diodes $diode
  }
  puts $report "antenna round $round: [llength $diodes] diodes"
  if {[llength $diodes] == 0} break
  find_gaps
  set removed [place_in_gaps $targets]
  legalize_added $diodes
  set filled [refill ${eco_prefix}fill_antenna_${round}_ $fill_cells]
  fill_summary $report "antenna round $round" $removed $filled
  global_connect
  detailed_route -droute_end_iter $droute_iterations -verbose 1
}
check_antennas -report_file $eco_dir/route_antenna.rpt
global_connect
check_placement -verbose
close $report

write_db $eco_dir/route.odb
