# ==========================================================================
# clock_report.tcl  Clock arrivals, skew and slew by tree
# ==========================================================================

source scripts/timing_session.tcl

sta::worst_slack_cmd max

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

foreach tree $tree_names {
  set tree_pins($tree) {}
  set sinks($tree,registers) {}
  set sinks($tree,macros)    {}
  set sinks($tree,divider)   {}
}

# Register clock pins, SRAM clock pins among them, with their arrivals
set expected_clock(func)  {clk_adc clk_adc clk_dec clk_dec clk_tx clk_tx clk_ring clk_ring}
set expected_clock(shift) {clk_adc scan_clk clk_dec scan_clk clk_tx scan_clk clk_ring scan_clk}
array set expected $expected_clock($mode)

foreach pin [all_registers -clock_pins] {
  set label    [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set tree     [net_tree [get_nets -of_objects $pin]]
  lappend tree_pins($tree) $pin

  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  if {$clocks ne $expected($tree)} {
    error "clock_report: $label on the $tree tree is clocked by '$clocks', not by $expected($tree)"
  }

  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "clock_report: $label has no clock arrival ($early, $late)"
  }
  set arrival($label) [expr {($early + $late) / 2.0}]
  set pin_of($label)  $pin

  if {[is_macro $instance]} {
    lappend sinks($tree,macros) $label
  } elseif {[string match $divider_pattern [get_full_name $instance]]} {
    lappend sinks($tree,divider) $label
  } else {
    lappend sinks($tree,registers) $label
  }
}

foreach tree $tree_names {
  foreach label $sinks($tree,registers) {
    set on_tree($tree,$label) 1
  }
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

set channel [open $out_dir/clock_${mode}_$corner.csv w]
csv_line $channel mode corner section name group count min mean max spread where

proc arrival_row {channel section name group labels} {
  if {![llength $labels]} {
    csv_line $channel $::mode $::corner $section $name $group 0 "" "" "" "" ""
    return
  }
  set times [lmap label $labels {set ::arrival($label)}]
  set first [lindex [lsort -real -increasing -indices $times] 0]
  set last  [lindex [lsort -real -decreasing -indices $times] 0]
  set low   [lindex $times $first]
  set high  [lindex $times $last]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  csv_line $channel $::mode $::corner $section $name $group [llength $labels] \
    [format %.6f $low] [format %.6f $mean] [format %.6f $high] [format %.6f [expr {$high - $low}]] \
    "[lindex $labels $first] .. [lindex $labels $last]"
}

set everything(registers) {}
set everything(macros)    {}
foreach tree $tree_names {
  set registers $sinks($tree,registers)
  set macros    $sinks($tree,macros)
  arrival_row $channel tree $tree registers $registers
  arrival_row $channel tree $tree macros    $macros
  arrival_row $channel tree $tree all_sinks [concat $registers $macros]
  arrival_row $channel tree $tree divider   $sinks($tree,divider)
  lappend everything(registers) {*}$registers
  lappend everything(macros)    {*}$macros
}

# In shift every register hangs on scan_clk, one domain for the whole design.
if {$mode eq "shift"} {
  arrival_row $channel design scan_clk registers $everything(registers)
  arrival_row $channel design scan_clk macros    $everything(macros)
  arrival_row $channel design scan_clk all_sinks [concat $everything(registers) $everything(macros)]
}

# bb_clk leaves at its port, which has no register.
if {$mode eq "func"} {
  set port_pin [sta::find_pin bb_clk]
  if {$port_pin eq "NULL" || $port_pin eq ""} {
    error "clock_report: no pin for port bb_clk"
  }
  set early [get_property $port_pin arrival_min_rise]
  set late  [get_property $port_pin arrival_max_rise]
  set arrival(bb_clk) [expr {($early + $late) / 2.0}]
  arrival_row $channel port bb_clk port {bb_clk}
}

# --------------------------------------------------------------------------
# clk_adc and clk_dec crossings
# --------------------------------------------------------------------------

# Pairs of launch and capture registers, found through the logic cones of
# every clk_dec register in both directions. The SRAMs take part as any
# register would.
if {$mode eq "func"} {
  foreach label [concat $sinks(clk_adc,registers) $sinks(clk_adc,macros)] {
    set on_adc($label) 1
  }
  set pairs    {}
  set launches {}
  set captures {}
  foreach label [concat $sinks(clk_dec,registers) $sinks(clk_dec,macros)] {
    set instance [get_cells -of_objects $pin_of($label)]
    set inputs   [get_pins -of_objects $instance -filter "direction == input"]
    set outputs  [get_pins -of_objects $instance -filter "direction == output"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
      set start_label [get_full_name $start]
      if {[info exists on_adc($start_label)]} {
        lappend pairs [list $start_label $label]
      }
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      set end_instance [get_cells -quiet -of_objects $end]
      if {![llength $end_instance]} continue
      foreach end_clock [get_pins -quiet -of_objects $end_instance -filter "is_register_clock == 1"] {
        set end_label [get_full_name $end_clock]
        if {[info exists on_adc($end_label)]} {
          lappend pairs [list $label $end_label]
        }
      }
    }
  }
  set pairs [lsort -unique $pairs]
  if {![llength $pairs]} {
    error "clock_report: no register path between clk_adc and clk_dec"
  }

  set worst_pair ""
  set worst_skew -1.0
  foreach pair $pairs {
    lassign $pair launch capture
    lappend launches $launch
    lappend captures $capture
    set skew [expr {abs($arrival($capture) - $arrival($launch))}]
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_pair $pair
    }
  }
  set crossing [lsort -unique [concat $launches $captures]]
  arrival_row $channel crossing clk_adc_clk_dec registers $crossing
  lassign $worst_pair launch capture
  csv_line $channel $mode $corner crossing clk_adc_clk_dec worst_pair [llength $pairs] \
    [format %.4f $arrival($launch)] "" [format %.4f $arrival($capture)] [format %.4f $worst_skew] \
    "$launch .. $capture"
}

# --------------------------------------------------------------------------
# SRAMs and the registers around them
# --------------------------------------------------------------------------

# Each SRAM clock pin is paired with the registers that drive the inputs of
# its port and those that the port's outputs reach, in the same tree. A port's
# pins share the clock pin's prefix (A_ or B_).
proc port_pins {clock_pin direction} {
  set instance [get_cells -of_objects $clock_pin]
  set pins     [get_pins -of_objects $instance -filter "direction == $direction"]
  if {![regexp {^(.+_)CLK$} [get_property $clock_pin lib_pin_name] -> prefix]} {
    return $pins
  }
  return [lmap pin $pins {expr {[string match $prefix* [get_property $pin lib_pin_name]] ? $pin : [continue]}}]
}

foreach tree $tree_names {
  set pairs {}
  foreach label $sinks($tree,macros) {
    set inputs  [port_pins $pin_of($label) input]
    set outputs [port_pins $pin_of($label) output]
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
      set start_label [get_full_name $start]
      if {[info exists on_tree($tree,$start_label)]} {
        lappend pairs [list $start_label $label]
      }
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      set end_instance [get_cells -quiet -of_objects $end]
      if {![llength $end_instance]} continue
      foreach end_clock [get_pins -quiet -of_objects $end_instance -filter "is_register_clock == 1"] {
        set end_label [get_full_name $end_clock]
        if {[info exists on_tree($tree,$end_label)]} {
          lappend pairs [list $label $end_label]
        }
      }
    }
  }
  if {![llength $sinks($tree,macros)]} continue
  set pairs [lsort -unique $pairs]
  if {![llength $pairs]} {
    error "clock_report: no register next to the SRAMs of the $tree tree"
  }
  set worst_pair ""
  set worst_skew -1.0
  foreach pair $pairs {
    lassign $pair first second
    set skew [expr {abs($arrival($second) - $arrival($first))}]
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_pair $pair
    }
  }
  lassign $worst_pair first second
  csv_line $channel $mode $corner macro $tree worst_pair [llength $pairs] \
    [format %.4f $arrival($first)] "" [format %.4f $arrival($second)] [format %.4f $worst_skew] \
    "$first .. $second"
}

# --------------------------------------------------------------------------
# Tree pins
# --------------------------------------------------------------------------

# Each tree is walked down from its root multiplexer through buffers,
# inverters and clock gates to its sinks, taking every pin of every net on
# the way, dummy loads and antenna diodes included. Its root's clocked inputs
# are then followed up to the clock port or the divider register, taking the
# pins of that path and the diodes beside it. A pin shared by two trees is
# kept by the first that reaches it.
foreach tree $tree_names {
  set root_of([get_full_name [get_cells $tree_root($tree)]]) $tree
}

proc pin_kind {pin} {
  set instance [get_cells -of_objects $pin]
  set label    [get_full_name $instance]
  set cell     [get_property $instance ref_name]
  if {[info exists ::root_of($label)]} { return mux }
  if {[string match $::divider_pattern $label]} { return divider }
  if {[is_macro $instance]} { return sram }
  if {[get_property $pin is_register_clock]} { return register }
  if {[string match sg13g2_*lgcp_* $cell]} { return gate }
  if {[string match sg13g2_antenna* $cell]} { return diode }
  if {[string match sg13g2_inv_* $cell]} { return inverter }
  if {[regexp {^sg13g2_(buf|dlygate)} $cell]} { return buffer }
  return other
}

proc claim {tree pin} {
  set label [get_full_name $pin]
  if {[info exists ::pin_tree($label)]} {
    return 0
  }
  set ::pin_tree($label) $tree
  lappend ::walked($tree) $pin
  return 1
}

# The output that a tree continues through, or nothing at a sink
proc next_output {pin} {
  set instance [get_cells -of_objects $pin]
  if {[info exists ::root_of([get_full_name $instance])]} { return {} }
  switch [pin_kind $pin] {
    gate {
      if {[get_property $pin lib_pin_name] ne "CLK"} { return {} }
    }
    buffer - inverter {}
    default { return {} }
  }
  return [get_pins -of_objects $instance -filter "direction == output"]
}

foreach tree $tree_names {
  set walked($tree) {}
}

foreach tree $tree_names {
  set drivers [get_pins -of_objects [get_cells $tree_root($tree)] -filter "direction == output"]
  while {[llength $drivers]} {
    set driver  [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    if {![claim $tree $driver]} continue
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[info exists root_of([get_full_name [get_cells -of_objects $load]])]} continue
      if {![claim $tree $load]} continue
      lappend drivers {*}[next_output $load]
    }
  }
}

foreach tree $tree_names {
  set inputs {}
  foreach input [get_pins -of_objects [get_cells $tree_root($tree)] -filter "direction == input"] {
    if {[get_property $input lib_pin_name] ne "S" && [llength [get_property $input clocks]]} {
      lappend inputs $input
    }
  }
  if {![llength $inputs]} {
    error "clock_report: no clock reaches the root of the $tree tree"
  }
  while {[llength $inputs]} {
    set input  [lindex $inputs end]
    set inputs [lrange $inputs 0 end-1]
    if {![claim $tree $input]} continue
    set net [get_nets -quiet -of_objects $input]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "clock_report: [get_full_name $input] on the $tree tree has [llength $drivers] drivers"
    }
    set driver   [lindex $drivers 0]
    set instance [get_cells -of_objects $driver]
    if {![claim $tree $driver]} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[pin_kind $load] eq "diode"} {
        claim $tree $load
      }
    }
    if {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]]} continue
    set sources [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $sources] != 1} {
      error "clock_report: [get_full_name $instance] ahead of the $tree root is no buffer or register"
    }
    lappend inputs $sources
  }
}

# Every register that the sessions tied to a tree must be among its pins.
foreach tree $tree_names {
  foreach pin $tree_pins($tree) {
    if {![get_property $pin is_register_clock]} continue
    set label [get_full_name $pin]
    if {![info exists pin_tree($label)] || $pin_tree($label) ne $tree} {
      error "clock_report: $label is on the $tree tree but its walk missed it"
    }
  }
}

# --------------------------------------------------------------------------
# Clock slew
# --------------------------------------------------------------------------

set pin_channel [open $out_dir/slew_${mode}_$corner.csv w]
csv_line $pin_channel mode corner tree kind pin slew_ns
foreach tree $tree_names {
  set worst_slew -1.0
  set worst_pin  ""
  foreach pin $walked($tree) {
    set label [get_full_name $pin]
    set slew  [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0.0 || $slew > 1e6} {
      error "clock_report: no slew at $label ($slew)"
    }
    csv_line $pin_channel $mode $corner $tree [pin_kind $pin] $label [format %.5f $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  $label
    }
  }
  csv_line $channel $mode $corner slew $tree pins [llength $walked($tree)] "" "" [format %.4f $worst_slew] "" $worst_pin
}
close $pin_channel

close $channel
puts "clock_report: $out_dir/clock_${mode}_$corner.csv"
