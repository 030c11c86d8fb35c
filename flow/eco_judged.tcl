# ==========================================================================
# eco_judged.tcl  A routed database on sign-off's extraction, and the
#                 clock report's measure of a tree
# ==========================================================================
# The clock step (flow/eco_clock.tcl) and the pad trim (flow/eco_trim.tcl)
# read a routed database with sign-off's parasitics at the slow corner in
# function mode, as sign-off times it, and measure the trees as the clock
# report does. Used by the 150 MHz grade's flow (grade/8-clock.patch).

# The trees that the step pads and trims at their multiplexer: those whose
# targets are release 1.1's means in the report's measure. clk_adc's and
# clk_dec's targets are set in the pads' measure, and their branches are
# padded to them before routing.
set eco_clock_trees {clk_tx clk_ring}

# The database, the slow corner's libraries and the function mode's
# constraints, with estimates under sign-off's extraction, so that nets
# added in the session have parasitics and the others keep sign-off's. A
# session that adds no net leaves the estimates out: with them loaded, a
# cell swapped in place loses its nets' parasitics.
proc read_judged {input spef {estimate 1}} {
  global sdc_func signal_layers clock_layers corner_suffix
  read_db $input
  read_kit_libs {slow}
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_kit_rc
  if {$estimate} {
    estimate_parasitics -placement
  }
  lassign $corner_suffix(slow) suffix
  read_spef $spef/$suffix.spef
}

# The clock report's insertion: midway between early and late arrival,
# averaged over the tree's registers
proc report_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set pin [get_pins $pin]
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}
