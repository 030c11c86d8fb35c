# ==========================================================================
# timing_session.tcl  One corner and mode of a layout, timed
# ==========================================================================

source flow/kit.tcl

set database   $::env(TIMING_DATABASE)
set corner     $::env(TIMING_CORNER)
set mode       $::env(TIMING_MODE)
set out_dir    $::env(TIMING_OUT)
set sdc        [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "sdc/ddc_$mode.sdc"}]
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "auto"}]
if {![info exists rcx_rules]} {
  set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

set_thread_count 1
file mkdir $out_dir

# Roots of the four trees, where each clock meets scan_clk
array set tree_root {
  clk_adc  u_clk_adc_mux.u_mux
  clk_dec  u_clk_dec_mux.u_mux
  clk_tx   u_clk_tx_mux.u_mux
  clk_ring u_clk_ring_mux.u_mux
}
set tree_names {clk_adc clk_dec clk_tx clk_ring}
set divider_pattern {u_clk_div2.*}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

proc is_routed {block} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
      incr wired
      if {$wired > 100} { return 1 }
    }
  }
  return 0
}

# A tree drives a few buffers from its root, where a placed netlist still
# has every sink on the root's net.
proc has_clock_tree {block} {
  set root [$block findInst $::tree_root(clk_adc)]
  if {$root eq "NULL"} { error "timing_session: no instance $::tree_root(clk_adc)" }
  set net [[$root findITerm X] getNet]
  return [expr {[llength [$net getITerms]] < 100}]
}

read_db $database
read_kit_libs $corner
set block [ord::get_db_block]

# A routed layout's parasitics are extracted once and written for every session.
if {[info exists ::env(TIMING_EXTRACT_TO)]} {
  if {![is_routed $block]} {
    error "timing_session: $database is not routed, nothing to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(TIMING_EXTRACT_TO)
  exit 0
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

if {$parasitics eq "auto"} {
  if {[info exists ::env(TIMING_SPEF)]} {
    set parasitics spef
  } elseif {[is_routed $block]} {
    error "timing_session: $database is routed, give its extracted SPEF in TIMING_SPEF"
  } else {
    set parasitics placement
  }
}

proc load_parasitics {} {
  switch $::parasitics {
    spef      { read_spef $::env(TIMING_SPEF) }
    placement { set_kit_rc; estimate_parasitics -placement }
    global_route {
      # A placed database, routed globally here as flow/route.tcl does
      # before its repair, so that a tree is judged on wires that go round
      # the macros.
      if {![info exists ::global_routed]} {
        uplevel #0 source flow/settings.tcl
        set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
        foreach {layer adjustment} $::layer_adjustment {
          set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 100
        set ::global_routed 1
      }
      set_kit_rc
      estimate_parasitics -global_routing
    }
    default   { error "timing_session: unknown parasitics '$::parasitics'" }
  }
}

set tree_built [has_clock_tree $block]
if {$tree_built} {
  set ::clock_tree_built 1
}

# The SDC sets port budgets from the clock arrivals, so wires come first. Its
# set_load then needs the parasitics loaded again to take effect.
load_parasitics
read_sdc $sdc
set_propagated_clock [all_clocks]
load_parasitics

# Every driver with a load must be in the SPEF. Dummy clock loads and unused
# SRAM outputs drive nothing and are let pass.
if {$parasitics eq "spef"} {
  set annotation $out_dir/annotation_${mode}_$corner.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set channel [open $annotation]
  set missing {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      close $channel
      error "timing_session: can't read '$name' in $annotation"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  close $channel
  if {[llength $missing]} {
    error "timing_session: [llength $missing] loaded nets lack parasitics, e.g. [lrange $missing 0 4]"
  }
}

puts "timing_session: $database, $corner corner, $mode mode, $parasitics parasitics, tree [expr {$tree_built ? "built" : "absent"}]"

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc csv_field {value} {
  if {[regexp {[",]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

proc csv_line {channel args} {
  puts $channel [join [lmap value $args {csv_field $value}] ,]
}

proc is_macro {instance} {
  set cell [get_lib_cells -of_objects $instance]
  return [expr {[get_property $cell is_memory] || [string match RM_IHPSG13_* [get_property $cell name]]}]
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Each clock net is followed up through buffers, inverters and clock gates
# to the root multiplexer of its tree.
proc net_tree {net} {
  set name [get_full_name $net]
  if {[info exists ::net_tree($name)]} {
    return $::net_tree($name)
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "timing_session: clock net $name has [llength $drivers] cell drivers and reaches no root multiplexer"
  }
  set driver   [lindex $drivers 0]
  set instance [get_cells -of_objects $driver]
  set label    [get_full_name $instance]
  set cell     [get_property $instance ref_name]

  set tree ""
  foreach candidate $::tree_names {
    if {$::tree_root($candidate) eq $label} {
      set tree $candidate
    }
  }
  if {$tree ne ""} {
    # Only the input that carries a clock in this mode belongs to the tree.
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $input lib_pin_name] ne "S" && [llength [get_property $input clocks]]} {
        lappend ::tree_pins($tree) $input
      }
    }
  } else {
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set input [get_pins -of_objects $instance -filter "lib_pin_name == CLK"]
    } elseif {[llength $inputs] == 1} {
      set input $inputs
    } else {
      error "timing_session: clock net $name is driven by $label ($cell), which is no buffer, inverter or clock gate"
    }
    set tree [net_tree [get_nets -of_objects $input]]
    lappend ::tree_pins($tree) $input
  }
  lappend ::tree_pins($tree) $driver
  set ::net_tree($name) $tree
  return $tree
}
