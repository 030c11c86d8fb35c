# ==========================================================================
# views.tcl  Hand-off views of the block from the final database
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set views_dir    [env_or VIEWS_DIR "$build_dir/views"]
set views_input  [env_or VIEWS_INPUT "$build_dir/final.odb"]
set views_step   [env_or VIEWS_STEP abstract]
set views_corner [env_or VIEWS_CORNER ""]
set views_mode   [env_or VIEWS_MODE func]
set work_dir     $views_dir/work

set_thread_count 4
file mkdir $views_dir $work_dir
read_db $views_input

# --------------------------------------------------------------------------
# Abstract and netlists
# --------------------------------------------------------------------------

if {$views_step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$top.lef

  # The writer blocks TopMetal1 as well, over the supply pins. The chip may
  # route TopMetal1 between the straps, so only Metal1 to Metal5 stay
  # blocked, and the rows' site is named for the placer.
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set channel [open $work_dir/$top.lef]
  set lines [split [read $channel] \n]
  close $channel
  set abstract {}
  set in_obstruction 0
  set dropped 0
  foreach line $lines {
    switch -glob -- $line {
      "  OBS"         { set in_obstruction 1 }
      "  END"         { set in_obstruction 0 }
      "    LAYER * ;" { set dropped [expr {$in_obstruction && [lindex $line 1] eq "TopMetal1"}] }
    }
    if {$in_obstruction && $dropped} {
      continue
    }
    lappend abstract $line
    if {[string match "  SIZE *" $line]} {
      lappend abstract "  SITE [$site getName] ;"
    }
  }
  set channel [open $views_dir/$top.lef w]
  puts -nonewline $channel [join $abstract \n]
  close $channel

  # Fill and other cells without a signal pin stay in the power-aware netlist only.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v
  exit
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_kit_libs $views_corner
set spef $views_dir/${top}_$views_corner.spef

if {$views_step eq "corner"} {
  # write_spef only warns when nothing was extracted, so an old SPEF goes first
  # and the one read back is this run's.
  file delete -force $spef

  # The kit's rules hold the nominal process only. The slow and fast corners
  # scale every capacitance by 12% up and down, the RC spread that the block
  # was signed off with.
  set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $views_corner]
  define_process_corner -ext_model_index 0 $views_corner
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
  write_spef $spef
}
read_spef $spef

# --------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# --------------------------------------------------------------------------

# Latest or earliest arrival of a clock's rising edge at a pin, in ns
proc clock_arrival {pin clock side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "views: $clock does not reach [get_full_name $pin]"
  }
  return $found
}

if {$views_step eq "budget"} {
  set ::clock_tree_built 1
  read_sdc sdc/ddc_$views_mode.sdc
  set_propagated_clock [all_clocks]
  worst_slack -max

  # A generated clock's input and output delays already count from its
  # source pin's insertion, which comes off the register's latency.
  set channel [open $work_dir/${views_mode}_$views_corner.tsv w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock register
    set pin $::clock_arrival::chosen($key)
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    foreach side {min max} {
      set latency [clock_arrival $pin $clock $side]
      set insertion 0.0
      if {[get_property [get_clocks $clock] is_generated]} {
        set insertion [clock_arrival $source $clock $side]
      }
      puts $channel [join [list $clock $side [format %.4f [expr {$latency - $insertion}]] \
        [format %.4f $latency] [format %.4f $insertion] $register] \t]
    }
  }
  close $channel
  write_sdc -no_timestamp -digits 4 $work_dir/${views_mode}_$views_corner.sdc
  puts [format "views: committed %s %s setup %.4f hold %.4f" $views_mode $views_corner [worst_slack -max] [worst_slack -min]]
  exit
}

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc sdc/ddc_views.sdc
set_propagated_clock [all_clocks]

set model $views_dir/${top}_$views_corner.lib
file delete -force $model
write_timing_model -library_name ${top}_$views_corner -cell_name $top $work_dir/${top}_$views_corner.lib

# The writer relates a clocked output only to its launching clock's own
# pins, and a constrained input only to its capturing clock's. bb_clk, a
# generated clock on its output port, gets arcs from itself, which are moved
# to clk_adc below. clk_dec is defined on the divider's buffer inside the
# block, so the ports that only its registers use get no arc at all: bb_i,
# bb_q and bb_valid, and the scan chain on its tree. Their arcs are measured
# here as the writer's are, without derates or uncertainty, at the SDC's
# load. Every clk_dec edge is a rising edge of clk_adc.
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk_dec]
worst_slack -max

proc span {text name} {
  set start [string first "    pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "views: the model has no pin $name"
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [list $start $index] } }
    }
  }
  error "views: pin $name is not closed"
}

proc group {text keyword} {
  set start [string first "        $keyword" $text]
  if {$start < 0} {
    error "views: no $keyword table"
  }
  set end [string first "        \}\n" $text $start]
  return [string range $text $start [expr {$end + 9}]]
}

proc scalar {keyword value} {
  format "        %s(scalar) \{\n          values(\"%.5f\");\n        \}\n" $keyword $value
}

proc timing_group {related type body} {
  return "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n$body      \}\n"
}

proc add_timing {library name groups} {
  lassign [span $library $name] start end
  string replace $library [expr {$end - 4}] $end "$groups    \}"
}

proc port_pin {name} {
  [sta::top_instance] find_pin $name
}

proc output_arcs {name related offset} {
  set pin [port_pin $name]
  set body ""
  foreach edge {rise fall} {
    append body [scalar cell_$edge [expr {[get_property $pin arrival_max_$edge] - $offset}]]
    append body [scalar ${edge}_transition [get_property $pin slew_max_$edge]]
  }
  timing_group $related rising_edge $body
}

# Setup and hold against the capturing edge: data delay less the clock's
# latency plus the register's own check, worst over the port's paths
proc input_arcs {name related period} {
  set groups ""
  foreach {check side edge_time} [list hold min 0.0 setup max $period] {
    set body ""
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side] 0]
      if {$end eq ""} {
        error "views: no $check path from $name"
      }
      set points  [get_property $end points]
      set arrival [get_property [lindex $points end] arrival]
      set slack   [get_property $end slack]
      set data    [expr {$arrival - [get_property [lindex $points 0] arrival]}]
      set clock   [expr {($check eq "setup" ? $arrival + $slack : $arrival - $slack) - $edge_time}]
      set margin [expr {$check eq "setup" ? $data - $clock : $clock - $data}]
      append body [scalar ${edge}_constraint $margin]
    }
    append groups [timing_group $related ${check}_rising $body]
  }
  return $groups
}

set channel [open $work_dir/${top}_$views_corner.lib]
set library [read $channel]
close $channel

# clk_adc to bb_clk: the rise from the rising-edge arc, the fall from the
# falling-edge one, both counted from a rising edge of clk_adc
lassign [span $library bb_clk] start end
set pin_text [string range $library $start $end]
set rising  [string first "timing_type : rising_edge;" $pin_text]
set falling [string first "timing_type : falling_edge;" $pin_text]
if {$rising < 0 || $falling < 0} {
  error "views: bb_clk lacks the writer's edge arcs"
}
set rising_text  [string range $pin_text $rising end]
set falling_text [string range $pin_text $falling end]
set body [group $rising_text cell_rise][group $rising_text rise_transition]
append body [group $falling_text cell_fall][group $falling_text fall_transition]
set head [string range $pin_text 0 [expr {[string first "      timing()" $pin_text] - 1}]]
set library [string replace $library $start $end "$head[timing_group clk_adc rising_edge $body]    \}"]

# Baseband outputs from bb_clk at its port
set clock_rise [clock_arrival [port_pin bb_clk] bb_clk max]
set data_ports [lmap port [get_ports {bb_i[*] bb_q[*] bb_valid}] { get_full_name $port }]
foreach name $data_ports {
  set library [add_timing $library $name [output_arcs $name bb_clk $clock_rise]]
}

# The clk_dec scan chain against clk_adc
set chain [lsearch $scan_chains clk_dec]
set period [get_property [get_clocks clk_dec] period]
set library [add_timing $library "scan_in\[$chain\]" [input_arcs "scan_in\[$chain\]" clk_adc $period]]
set library [add_timing $library "scan_out\[$chain\]" [output_arcs "scan_out\[$chain\]" clk_adc 0.0]]

set channel [open $model w]
puts -nonewline $channel $library
close $channel
puts "views: bb_clk rises [format %.4f $clock_rise] ns after clk_adc, [llength $data_ports] outputs related to it"
