# ==========================================================================
# eco.tcl  Functional-mode ECO on the routed database
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/chains.tcl
source flow/reports.tcl
source flow/clock_pads.tcl
source flow/eco_nets.tcl

# The SRAM clock tree's root on the clk_adc tap, for the ECO's SRAM pads.
# The tap also feeds pads in front of the clk_dec multiplexer and of the
# register tree, so each load is judged by the cell past its pads. In r10
# the shift pad in front of the clk_dec multiplexer was taken for the SRAM
# root, and pads put there never moved the SRAM clock pins. Only the ECO
# pads the SRAM tree, so pad_to in clock_pads.tcl finds it here.
proc macro_tree_root {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_clk_adc* [$inst getName]]} {
      set tap [[$inst findITerm X] getNet]
    }
  }
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} continue
    set past [[past_pads [$iterm getInst]] getName]
    if {[string match "$::divider_prefix*" $past] || $past eq $::clock_mux(clk_dec)} continue
    if {[string match $::register_root_pattern $past]} continue
    return $iterm
  }
  error "clock pads: no SRAM clock tree on the clk_adc tap"
}
set_thread_count $thread_count

# Each round starts from the last routed database, with sign-off's
# extraction of it
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/antenna.odb"}]
set eco_spef  [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/eco_signoff_1/parasitics"}]
read_db $eco_input
read_kit_libs {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_kit_rc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# With two corners loaded, bb_clk's latency mixes them, and the bb outputs
# show hold misses at the fast corner (-1.02 ns once the shift pads sit in
# front of bb_clk's port) that sign-off, one corner at a time, does not
# find. Repairing them costs their setup, so their hold is left to the
# loop's extraction.
set_false_path -hold -to [get_ports {bb_i[*] bb_q[*] bb_valid}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Parasitics of the routed block at each corner, as sign-off extracts them
read_signoff_parasitics

set block  [ord::get_db_block]
set report [open $report_dir/eco_func.txt w]
puts $report "before the ECO"
report_slack_summary $report
report_hold_summary $report

# Every net's pins before the ECO, so that the routing step can find each
# net whose pins changed in any way
set signatures [open $build_dir/eco_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $signatures [list [$net getName] [net_signature $net]]
  }
}
close $signatures

remove_fillers

# --------------------------------------------------------------------------
# Clock pads
# --------------------------------------------------------------------------

# The trees were balanced on placement estimates, which read the clock wires
# slower than the routed ones; the pads now bring each tree to its target,
# and the SRAM clock pins to their lead over the registers.
set pad_update {}
set pad_count  0
set mode       eco
find_tree_sinks $report
pad_functional_trees 1
report_trees $report func

# --------------------------------------------------------------------------
# Clock fanout
# --------------------------------------------------------------------------

# A few tree buffers drive 16 sinks against the kit's limit of 8. Each gets
# a twin on the same input net that takes half of its loads, so that the
# sinks keep their level in the tree.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set out   [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $clock_fanout} continue
  # Behind a clock gate, whose one size drives a single buffer well, both
  # take the leaf buffer's size, so that the gate's load stays about that
  # of the one buffer (r17: the twins of two 16-drive buffers gave the
  # u_dc_loop prepare gate 225 ps of slew at the slow corner).
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $cts_leaf_buffer]
      puts $report "[$inst getName] is behind the clock gate [[$iterm getInst] getName]; it and its twin are $cts_leaf_buffer"
    }
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set net  [odb::dbNet_create $block [$inst getName]_twin_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $net
  foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  puts $report "[$inst getName] drove [llength $loads] loads; half moved to its twin"
}
global_connect

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Nets that sign-off found over a slew or load limit are split at their
# driver first (at the far pins where a macro's pin is over), since the
# repair below judges them on estimates. Loads within 50 um of the driver
# stay on it. The database is edited before the
# estimates are made: edited after them, the estimator stops (EST-0104).
set eco_limit_buffer   sg13g2_buf_4
set eco_limit_distance 50
set limit_pins [signoff_limit_pins [file dirname $eco_spef]/timing]
set limit_buffers [split_far_loads $limit_pins $eco_limit_buffer $eco_limit_distance $report]
puts $report "[llength $limit_pins] pins over a limit at sign-off, $limit_buffers buffers at their drivers or macro pins"
global_connect

# On a routed block repair_timing times each net that a move touches on
# the global router's route of it, and this session has none: once loaded,
# the router gave each touched net that kept its wires no wire at all
# (7.6 fF lost on _047689_ in the worst path).
resizer_on_estimates   ;# the router, holding no nets, crashed r10's round 3 in a pin swap
estimate_changed_nets  ;# the split nets' sign-off parasitics belong to their old pins

# Rerouted nets came out up to 10% over the slew and load limits that the
# repair had met on the extraction before, so it works to a 20% margin.
# Rebuffering is left out: in round 3 it strung 88 buffers, most of which
# the chain removal took out again, and the estimate ended 0.014 ns worse.
repair_design -slew_margin 20 -cap_margin 20
repair_setup -skip_buffering

# The resizer estimates each net that a move touched, also where it took
# the move back. Sign-off's parasitics are read again, and the changed nets
# estimated, before the second setup pass and before the report.
read_signoff_parasitics
estimate_changed_nets
repair_setup -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement

read_signoff_parasitics
puts $report "after the ECO, before routing: [estimate_changed_nets] changed nets estimated"
report_slack_summary $report
report_hold_summary $report
close $report

write_db $build_dir/eco_func.odb
