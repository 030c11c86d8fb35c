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
source flow/eco_route.tcl

set_thread_count $thread_count

set hold_mode   $::env(HOLD_MODE)
set hold_input  $::env(HOLD_INPUT)
set hold_spef   $::env(HOLD_SPEF)
set hold_output $::env(HOLD_OUTPUT)
# Names the step's reports: eco_hold after the loop, eco_clock_hold after
# the clock step
set hold_tag    [expr {[info exists ::env(HOLD_TAG)] ? $::env(HOLD_TAG) : "eco_hold"}]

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
set report [open $report_dir/${hold_tag}_$hold_mode.txt w]
puts $report "$hold_mode, fast corner, sign-off's parasitics of $hold_input"

# Every net's pins and every cell's placement status before the edit
set signature_file $build_dir/${hold_tag}_nets_$hold_mode.txt
set statuses [record_before_edit $signature_file]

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

place_and_route_edit $statuses $signature_file ${hold_tag}_$hold_mode $report
close $report

write_db $hold_output
