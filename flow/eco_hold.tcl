# ==========================================================================
# eco_hold.tcl  Delay cells at the hold misses left after the ECO loop
# ==========================================================================
# The resizer's hold repair in each round judges the paths on placement
# estimates, and can leave a few endpoints that sign-off's extraction
# then finds short. This step reads sign-off's parasitics of the loop's
# last database at the fast corner alone, as sign-off times it, puts a
# delay cell in front of each endpoint whose hold slack is under the
# margin, legalizes only the new cells and routes the changed nets.
# One mode a session (HOLD_MODE func or shift), since each has its own
# constraints. Used by the 150 MHz grade's flow (grade/7-hold.patch).
source flow/kit.tcl
source flow/settings.tcl
source flow/reports.tcl
source flow/eco_nets.tcl

set_thread_count $thread_count

set hold_mode   $::env(HOLD_MODE)
set hold_input  $::env(HOLD_INPUT)
set hold_spef   $::env(HOLD_SPEF)
set hold_output $::env(HOLD_OUTPUT)

# The delay cell, the setup slack that an endpoint must keep at the fast
# corner to take one, and the cells a pin may take at most
set hold_cell          sg13g2_dlygate4sd1_1
set hold_setup_reserve 1.5
set hold_cells_max     3

read_db $hold_input
read_kit_libs {fast}
set ::clock_tree_built 1
read_sdc [dict get {func sdc/ddc_func.sdc shift sdc/ddc_shift.sdc} $hold_mode]
set_kit_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Estimates under sign-off's extraction, so that the new nets have
# parasitics and the others keep sign-off's
estimate_parasitics -placement
lassign $corner_suffix(fast) suffix
read_spef $hold_spef/$suffix.spef

set block  [ord::get_db_block]
set report [open $report_dir/eco_hold_$hold_mode.txt w]
puts $report "$hold_mode, fast corner, sign-off's parasitics of $hold_input"

# Every net's pins and every cell's placement status before the edit
set signature_file $build_dir/eco_hold_nets_$hold_mode.txt
set signatures [open $signature_file w]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $signatures [list [$net getName] [net_signature $net]]
  }
}
close $signatures
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Endpoints under the margin; a port is left to sign-off's port budgets
proc short_endpoints {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend ends [list $pin [get_property $path slack]]
  }
  return $ends
}

set added 0
set skipped {}
for {set pass 1} {$pass <= $hold_cells_max} {incr pass} {
  set ends [short_endpoints]
  if {[llength $ends] == 0} break
  foreach end $ends {
    lassign $end pin slack
    set name [get_full_name $pin]
    if {$name in $skipped} continue
    set setup [get_property $pin slack_max]
    if {$setup < $hold_setup_reserve} {
      puts $report [format "%s: hold %.4f ns, setup %.3f ns at the fast corner, under the reserve: left" \
        $name $slack $setup]
      lappend skipped $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set before_net [[$iterm getNet] getName]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_eco_$added -net_name hold_eco_${added}_net
    foreach net_name [list $before_net hold_eco_${added}_net] {
      est::estimate_parasitic_net [sta::find_net $net_name]
    }
    puts $report [format "%s: hold %.4f ns, setup %.3f ns; hold_eco_%d (%s) in front of it" \
      $name $slack $setup $added $hold_cell]
    incr added
  }
}
set left [short_endpoints]
puts $report "$added delay cells; [llength $left] endpoints under the margin on estimates of the new nets"
foreach end $left {
  puts $report [format "  %s %.4f ns" [get_full_name [lindex $end 0]] [lindex $end 1]]
}

if {$added == 0} {
  close $report
  write_db $hold_output
  exit
}

# Only the new cells move: the others are locked around the legalization
# and given back their status after it.
remove_fillers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
global_connect

# The changed nets are routed again
set changed [changed_nets $signature_file]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "[llength $changed] nets routed again: [lmap net $changed {$net getName}]"

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
detailed_route \
  -droute_end_iter $droute_iterations \
  -output_drc      $report_dir/eco_hold_${hold_mode}_drc.rpt \
  -verbose 1
# The new nets are short; a violation stops the step rather than a diode
# repair that would legalize the block again
if {[check_antennas -report_file $report_dir/eco_hold_${hold_mode}_antenna.rpt]} {
  close $report
  error "eco_hold: antenna violations after the route, see eco_hold_${hold_mode}_antenna.rpt"
}

set unrouted {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $report "[llength $unrouted] changed nets without wires"
if {[llength $unrouted]} {
  close $report
  error "eco_hold: nets without wires: $unrouted"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
close $report

write_db $hold_output
