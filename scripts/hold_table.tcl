# ==========================================================================
# hold_table.tcl  Worst hold slack and hold buffers by class
# ==========================================================================

source scripts/timing_session.tcl

set hold_pattern {^hold[0-9]+$}

# The delay cells of a functional ECO's repair sessions count as hold buffers.
set eco_hold_pattern {^snap_sat_(func|shift)_(slow|typ|fast)_[0-9]+$}

# --------------------------------------------------------------------------
# Pin sets
# --------------------------------------------------------------------------

proc names_of {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc name_set {objects} {
  set found [dict create]
  foreach object $objects {
    dict set found [get_full_name $object] 1
  }
  return $found
}

# The TX registers are those on the clk_tx tree; synthesis names the second
# stage after tx_out, outside u_tx_pipe.
set tx_cells [dict create]
foreach pin [all_registers -clock_pins] {
  if {[net_tree [get_nets -of_objects $pin]] eq "clk_tx"} {
    dict set tx_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {![dict size $tx_cells]} {
  error "hold_table: no register on the clk_tx tree"
}

proc in_tx_pipe {pin} {
  return [dict exists $::tx_cells [get_full_name [get_cells -of_objects $pin]]]
}

set inputs     [all_inputs]
set tx_inputs  [get_ports {tx_in[*]}]
set outputs    {}
set tx_outputs [get_ports {tx_out[*]}]
foreach port [all_outputs] {
  if {![string match tx_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}

set macro_inputs {}
set scan_inputs  {}
set tx_data      {}
foreach pin [all_registers -data_pins] {
  set instance [get_cells -of_objects $pin]
  if {[is_macro $instance]} {
    lappend macro_inputs $pin
  } elseif {$mode eq "shift" && [get_property $pin lib_pin_name] eq "SCD"} {
    lappend scan_inputs $pin
  } elseif {[in_tx_pipe $pin]} {
    lappend tx_data $pin
  }
}
set macro_set [name_set $macro_inputs]
set scan_set  [name_set $scan_inputs]
set tx_set    [name_set $tx_data]

# Register endpoints of a clock outside the macro, scan and TX sets, with the
# enables of the clock gates that it drives
set clock_gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]

proc register_ends {clock} {
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set label [get_full_name $pin]
    if {![dict exists $::macro_set $label] && ![dict exists $::scan_set $label] && ![dict exists $::tx_set $label]} {
      lappend ends $pin
    }
  }
  foreach gate $::clock_gates {
    set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[get_full_name $clock] in [names_of [get_property $gate_clock clocks]]} {
      foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          lappend ends $pin
        }
      }
    }
  }
  return $ends
}

set clocks {}
foreach clock [all_clocks] {
  if {[llength [all_registers -clock $clock -cells]]} {
    lappend clocks $clock
  }
}

set all_starts {}
set tx_starts  {}
set other_ends {}
foreach clock $clocks {
  set name [get_full_name $clock]
  set starts($name) [all_registers -clock $clock -clock_pins]
  set ends($name)   [register_ends $clock]
  lappend all_starts {*}$starts($name)
  lappend other_ends {*}$ends($name)
}
foreach pin $all_starts {
  if {[in_tx_pipe $pin]} {
    lappend tx_starts $pin
  }
}
set tx_start_set  [name_set $tx_starts]
set non_tx_starts [lmap pin $all_starts {expr {[dict exists $tx_start_set [get_full_name $pin]] ? [continue] : $pin}}]
set non_tx_inputs [lmap pin $inputs {expr {[string match tx_in* [get_full_name $pin]] ? [continue] : $pin}}]

# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

set classes {crossing macro scan pass ports other}
set required(func)  {crossing macro pass ports other}
set required(shift) {scan pass ports other}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

# Earlier classes take precedence: crossing, macro pins, scan shift,
# pass-through, ports, other.
proc classify {path} {
  set start       [get_property $path startpoint]
  set end         [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_full_name $start_clock]}]
  set end_clock   [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_full_name $end_clock]}]
  set start_port  [is_port $start]
  set end_port    [is_port $end]

  if {$::mode eq "func" && !$start_port && !$end_port
      && [lsort [list $start_clock $end_clock]] eq {clk_adc clk_dec}} {
    return crossing
  }
  if {!$end_port && [is_macro [get_cells -of_objects $end]]} {
    return macro
  }
  if {$::mode eq "shift" && !$end_port && [get_property $end lib_pin_name] eq "SCD"} {
    return scan
  }
  set start_tx [expr {$start_port ? [string match tx_in* [get_full_name $start]] : [in_tx_pipe $start]}]
  set end_tx   [expr {$end_port ? [string match tx_out* [get_full_name $end]] : [in_tx_pipe $end]}]
  if {$start_tx && $end_tx} {
    return pass
  }
  if {$start_port || $end_port} {
    return ports
  }
  return other
}

# The queries below split the paths so that each holds one class only.
set queries {}
proc query {class from to} {
  if {[llength $from] && [llength $to]} {
    lappend ::queries [list $class $from $to]
  }
}

if {$mode eq "func"} {
  query crossing $starts(clk_adc) [all_registers -clock clk_dec -data_pins]
  query crossing $starts(clk_dec) [all_registers -clock clk_adc -data_pins]
  set dec_set [name_set $starts(clk_dec)]
  set macro_starts [lmap pin $all_starts {expr {[dict exists $dec_set [get_full_name $pin]] ? [continue] : $pin}}]
  query macro [concat $macro_starts $inputs] $macro_inputs
} else {
  query macro [concat $all_starts $inputs] $macro_inputs
  query scan  [concat $all_starts $inputs] $scan_inputs
}
query pass  [concat $tx_inputs $tx_starts] [concat $tx_data $tx_outputs]
query ports $inputs                        [concat $other_ends $outputs]
query ports $non_tx_inputs                 $tx_data
query ports $non_tx_starts                 [concat $outputs $tx_outputs]
query ports $tx_starts                     $outputs
foreach clock $clocks {
  set name [get_full_name $clock]
  query other $starts($name) $ends($name)
  set outside_tx [lmap pin $starts($name) {expr {[dict exists $tx_start_set [get_full_name $pin]] ? [continue] : $pin}}]
  set clock_data [name_set [all_registers -clock $clock -data_pins]]
  query other $outside_tx [lmap pin $tx_data {expr {[dict exists $clock_data [get_full_name $pin]] ? $pin : [continue]}}]
}

# A path end lives only until the next search, so its facts are copied out
# at once: slack, startpoint, endpoint and class.
proc worst_path {args} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]] [classify $path]]
    }
  }
  return $worst
}

sta::worst_slack_cmd min
foreach class $classes {
  set worst($class) {}
}
foreach entry $queries {
  lassign $entry class from to
  set path [worst_path -from $from -to $to]
  if {![llength $path]} continue
  lassign $path slack start end found
  if {$found ne $class} {
    error "hold_table: the $class query found a $found path, $start to $end"
  }
  if {![llength $worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) $path
  }
}

# --------------------------------------------------------------------------
# Worst slack by class
# --------------------------------------------------------------------------

set channel [open $out_dir/hold_${mode}_$corner.csv w]
csv_line $channel section mode corner name value class cell area startpoint endpoint

foreach class $classes {
  if {![llength $worst($class)]} {
    if {$class in $required($mode)} {
      close $channel
      error "hold_table: no hold path of class $class in mode $mode"
    }
    csv_line $channel class $mode $corner $class none $class "" "" "" ""
    continue
  }
  lassign $worst($class) slack start end
  csv_line $channel class $mode $corner $class [format %.4f $slack] $class "" "" $start $end
}

# The worst path of the whole design must be one that a class found.
set overall [worst_path]
if {![llength $overall]} {
  close $channel
  error "hold_table: no hold path at all in mode $mode"
}
lassign $overall slack start end found
if {[lindex $worst($found) 0] > $slack + 1e-6} {
  close $channel
  error "hold_table: the worst hold path, $start to $end ($slack ns), lies outside every class query"
}
csv_line $channel worst $mode $corner all [format %.4f $slack] $found "" "" $start $end

# --------------------------------------------------------------------------
# Cell area and hold buffers
# --------------------------------------------------------------------------

# Macros and fill are left out of the standard-cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {fill|decap} [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
csv_line $channel area $mode $corner standard_cells [format %.2f $cell_area] "" "" "" "" ""

# Each buffer takes the class of the worst hold path through its output.
set buffer_count 0
foreach inst [$block getInsts] {
  set eco_delay [expr {[regexp $eco_hold_pattern [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
  if {![regexp $hold_pattern [$inst getName]] && !$eco_delay} continue
  incr buffer_count
  set name     [$inst getName]
  set master   [$inst getMaster]
  set area     [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set instance [get_cells $name]
  set output   [get_pins -of_objects $instance -filter "direction == output"]
  set path     [worst_path -through $output]
  if {![llength $path]} {
    csv_line $channel buffer $mode $corner $name none untimed [$master getName] [format %.3f $area] "" ""
  } else {
    lassign $path slack start end found
    csv_line $channel buffer $mode $corner $name [format %.4f $slack] $found [$master getName] \
      [format %.3f $area] $start $end
  }
}
close $channel
puts "hold_table: $buffer_count hold buffers, $out_dir/hold_${mode}_$corner.csv"
