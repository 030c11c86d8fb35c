# ==========================================================================
# setup_paths.tcl  Setup endpoints under a margin, with their worst paths
# ==========================================================================

source scripts/timing_session.tcl

set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.0}]

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_full_name $clock]}]
}

# Cell and wire delay of a path, from the arrival steps between its points.
# A step into a cell's output is cell delay, a step into an input is wire.
proc path_steps {path_end} {
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[$pin is_top_level_port]} {
        set wire_delay [expr {$wire_delay + $step}]
      } elseif {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        set instance [get_cells -of_objects $pin]
        lappend cells [get_property [get_lib_cells -of_objects $instance] name]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  return [list $cells $cell_delay $wire_delay]
}

set channel [open $out_dir/setup_${mode}_$corner.csv w]
csv_line $channel mode corner slack startpoint endpoint start_clock end_clock levels cell_ns wire_ns cells

set count 0
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $margin]
foreach path_end $paths {
  lassign [path_steps $path_end] cells cell_delay wire_delay
  csv_line $channel $mode $corner [format %.4f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    [llength $cells] [format %.4f $cell_delay] [format %.4f $wire_delay] [join $cells " "]
  incr count
}
close $channel

# The worst slack of the session must appear in the list when it is under the margin.
set worst [worst_slack -max]
if {$worst < $margin && $count == 0} {
  error "setup_paths: worst slack $worst ns under the margin, but no path was listed"
}
puts "setup_paths: $count endpoints under $margin ns, worst [format %.4f $worst] ns"
