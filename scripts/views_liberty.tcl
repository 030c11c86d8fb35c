# ==========================================================================
# views_liberty.tcl  Timing model arcs and its use in a wrapper
# ==========================================================================

package require json

set views_dir    $::env(VIEWS_DIR)
set views_corner $::env(VIEWS_CORNER)
set top          ddc
set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views_dir/${top}_$views_corner.lib"}]
set work_dir [file join $views_dir check]
file mkdir $work_dir

set misses 0
proc verdict {ok group text} {
  if {$ok} {
    puts [format "PASS  %-12s %s" $group $text]
  } else {
    puts [format "MISS  %-12s %s" $group $text]
    incr ::misses
  }
}

# Held constant in function, or the shift clock: no functional arc
set no_arc {scan_clk scan_en scan_mode}

# --------------------------------------------------------------------------
# Arcs
# --------------------------------------------------------------------------

# bb_i, bb_q and bb_valid count from bb_clk, an output, which the reader
# warns of for each of them.
suppress_msg 1212
read_liberty $liberty
set cell [lindex [get_lib_cells */$top] 0]

set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
  set to   [$arc_set to]
  if {$to eq "NULL"} {
    continue
  }
  set to [[$arc_set to] name]
  set role [$arc_set role]
  foreach port [list $from $to] {
    if {$port ne ""} {
      dict lappend arcs $port "$from>$to:$role"
    }
  }
}

# Ports from the netlist view's header
set channel [open $views_dir/$top.v]
set ports {}
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
    lappend declarations "  $direction ${range}$name;"
    if {$range eq ""} {
      lappend ports $name
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[llength $declarations] && ![regexp {^\s*(wire|$)} $line]} {
    break
  }
}
close $channel

set without {}
foreach port $ports {
  if {$port in $no_arc} {
    continue
  }
  if {![dict exists $arcs $port]} {
    lappend without $port
  }
}
verdict [expr {[llength $without] == 0}] arcs \
  "[llength $without] of [expr {[llength $ports] - [llength $no_arc]}] ports without an arc [lrange $without 0 7]"

verdict [expr {"clk_adc>bb_clk:Reg Clk to Q" in [dict get $arcs bb_clk]}] arcs "clk_adc to bb_clk"
set unrelated {}
foreach port $ports {
  if {[regexp {^(bb_i\[|bb_q\[|bb_valid$)} $port]
      && (![dict exists $arcs $port] || "bb_clk>$port:Reg Clk to Q" ni [dict get $arcs $port])} {
    lappend unrelated $port
  }
}
verdict [expr {[llength $unrelated] == 0}] arcs "[llength $unrelated] baseband outputs without an arc from bb_clk [lrange $unrelated 0 7]"

# --------------------------------------------------------------------------
# Baseband interface through the model
# --------------------------------------------------------------------------

# One instance in a wrapper, with the interface's clocks and budget at the
# wrapper's ports
set wrapper $work_dir/wrapper_$views_corner.v
set channel [open $wrapper w]
puts $channel "module wrapper ([join [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top u_$top ([join [lmap name [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]] { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design wrapper

# clk_adc's period from the design description, bb_clk at twice it with a
# setup uncertainty of 3% of its period, rounded to the picosecond
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) :
                  [file join [file dirname [file dirname [file normalize [info script]]]] design.json]}]
set channel [open $design]
set clocks [dict get [json::json2dict [read $channel]] clocks]
close $channel
set adc_period [lmap clock $clocks {
  if {[dict get $clock port] ne "clk_adc"} continue
  dict get $clock period_ns
}]
if {[llength $adc_period] != 1 || ![string is double -strict $adc_period] || $adc_period <= 0
    || abs(round(1000.0 * $adc_period) - 1000.0 * $adc_period) > 1e-6} {
  puts "MISS  period       $design: no single clk_adc period_ns in whole picoseconds"
  exit 1
}
set bb_period      [expr {2 * $adc_period}]
set bb_uncertainty [expr {round(30.0 * $bb_period) / 1000.0}]
puts [format "period: clk_adc %.3f ns, bb_clk %.3f ns" $adc_period $bb_period]

create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
create_generated_clock -name bb_clk -source [get_ports clk_adc] -divide_by 2 [get_pins u_$top/bb_clk]
set_clock_uncertainty -setup $bb_uncertainty [get_clocks bb_clk]
set_clock_uncertainty -hold  0.05  [get_clocks bb_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]

set outputs [get_ports {bb_i[*] bb_q[*] bb_valid}]
set_output_delay -clock bb_clk -max 5.6 $outputs
set_output_delay -clock bb_clk -min 0.0 $outputs
write_sdc -no_timestamp $work_dir/wrapper_$views_corner.sdc

set paths [find_timing_paths -to $outputs -path_delay max]
if {![llength $paths]} {
  puts "MISS  model        no path reaches the baseband outputs through the model"
  exit 1
}
set setup [get_property [lindex $paths 0] slack]
set hold  [get_property [lindex [find_timing_paths -to $outputs -path_delay min] 0] slack]
puts [format "bb     %-8s %-5s %-4s setup %8.4f hold %8.4f" model func $views_corner $setup $hold]

if {$misses} {
  puts "views_liberty: $misses checks failed"
  exit 1
}
puts "views_liberty: every port has an arc"
