# ==========================================================================
# diodes.tcl  Full routes of the nets that got an antenna diode
# ==========================================================================
# The antenna rounds of route.tcl connect each new diode to its net and
# run the detailed router again, which has no guide to the diode's pin:
# in r37 the diode snap_sat_antenna_1_0 on dc_e_q[23] was left unreached
# (an open at sign-off), and each further round added a diode that the
# router did not reach either. Every net that carries one of the ECO's
# diodes loses its wires here, gets guides from the global router with
# the start's capacity adjustments, and is routed again in full. The
# wires of the other nets stay.

source flow/kit.tcl
source flow/settings.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $thread_count

read_db $eco_dir/route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block  [ord::get_db_block]
set report [open $eco_dir/diodes.txt w]

set nets {}
foreach inst [$block getInsts] {
  if {![string match ${eco_prefix}antenna_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    close $report
    error "diodes: [$inst getName] is on no net"
  }
  if {$net ni $nets} {
    lappend nets $net
  }
}
puts $report "[llength $nets] nets with the ECO's antenna diodes: [lmap net $nets {$net getName}]"

if {[llength $nets]} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations 100
  detailed_route \
    -droute_end_iter $droute_iterations \
    -output_drc      $eco_dir/diodes_drc.rpt \
    -verbose 1
  set unrouted [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  puts $report "[llength $unrouted] of them without wires after the detailed route"
  if {[llength $unrouted]} {
    close $report
    error "diodes: nets without wires: $unrouted"
  }
}

set violations [check_antennas -report_file $eco_dir/diodes_antenna.rpt]
puts $report "$violations antenna violations after the routes"
close $report
if {$violations} {
  error "diodes: $violations antenna violations, see $eco_dir/diodes_antenna.rpt"
}
global_connect
write_db $eco_dir/diodes.odb
