# ==========================================================================
# port_table.tcl  Worst slack by port group, with clock arrivals
# ==========================================================================

# The clock arrivals are written by the clock report's own session code.
source scripts/clock_report.tcl

set group_names $::env(TIMING_PORT_GROUPS)

set channel [open $out_dir/port_${mode}_$corner.csv w]
csv_line $channel mode corner section name group kind check slack startpoint endpoint clock

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

# A port or bus belongs to the group of its own name. Clock inputs and the
# ports held by case analysis are marked, because they belong to no group.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set clock_source([get_full_name $source]) 1
  }
}

foreach port [get_ports *] {
  set name      [get_full_name $port]
  set direction [get_property $port direction]
  regsub {\[[0-9]+\]$} $name {} base

  set kind $direction
  if {$direction eq "input" && [info exists clock_source($name)]} {
    set kind clock
  } elseif {[sta::pin_case_logic_value [sta::find_pin $name]] ne "X"} {
    set kind constant
  }

  set group [expr {$base in $group_names ? $base : ""}]
  if {$group ne ""} {
    lappend members($group,$direction) $port
  }
  csv_line $channel $mode $corner port $name $group $kind "" "" "" "" ""
}

# --------------------------------------------------------------------------
# Worst path by group
# --------------------------------------------------------------------------

# Paths start at a group's inputs and end at its outputs. A group without
# a constrained path gets an empty slack.
foreach group $group_names {
  foreach {check delay} {setup max hold min} {
    set ends {}
    foreach {direction side} {input -from output -to} {
      if {[info exists members($group,$direction)]} {
        lappend ends {*}[find_timing_paths $side $members($group,$direction) -path_delay $delay -group_path_count 1]
      }
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      csv_line $channel $mode $corner group $group $group "" $check "" "" "" ""
      continue
    }
    csv_line $channel $mode $corner group $group $group "" $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
      [get_name [get_property $worst endpoint_clock]]
  }
}

# --------------------------------------------------------------------------
# Block and bb_clk
# --------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
  csv_line $channel $mode $corner block ddc "" "" $check \
    [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] "" "" ""
}

# The window in which the bb outputs may change is read from the bb_clk
# path group's worst paths, which show the uncertainty and output delay.
if {[llength [get_clocks -quiet bb_clk]]} {
  foreach {check delay} {setup max hold min} {
    report_checks -path_group bb_clk -path_delay $delay -format full_clock_expanded -digits 6 \
      > $out_dir/bb_${check}_${mode}_$corner.rpt
  }
}

close $channel
puts "port_table: $out_dir/port_${mode}_$corner.csv"
