# ==========================================================================
# check_floorplan.tcl  Floorplan, pin, macro and scan targets of a layout
# ==========================================================================

source flow/kit.tcl

set layout   $::env(CHECK_LAYOUT)
set start    [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : ""}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set target_utilization 0.52
set target_aspect      1.5
set target_halo        20.0
set target_corridor    50.0
set tolerance          0.01

set target_side(west)  {clk_adc adc_rst_n adc_data[*] hop_strobe}
set target_side(east)  {bb_clk bb_i[*] bb_q[*] bb_valid clk_ring ring_rst_n ring_in_valid
                        ring_in_data[*] ring_out_valid ring_out_data[*]}
set target_side(north) {clk_tx tx_rst_n tx_in[*]}
set target_side(south) {tx_out[*] scan_clk scan_mode scan_en scan_in[*] scan_out[*]}

# Macro, row and orientation; pins face the middle of the core
set target_macros {
  u_chfilt.u_dline_i0.u_mem   north R0
  u_chfilt.u_dline_i1.u_mem   north R0
  u_chfilt.u_dline_i2.u_mem   north R0
  u_chfilt.u_dline_q0.u_mem   south MX
  u_chfilt.u_dline_q1.u_mem   south MX
  u_chfilt.u_dline_q2.u_mem   south MX
  u_chfilt.u_coef_bank0.u_mem upper MX
  u_chfilt.u_coef_bank1.u_mem lower R0
}

set target_chains      {clk_adc clk_adc clk_adc clk_adc clk_adc clk_dec clk_ring clk_tx}
set top_signal_layer   Metal5
set supply_layer       TopMetal1
set chip_layer         TopMetal2

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

set misses 0

proc verdict {ok item text} {
  global misses
  if {$ok} {
    puts [format "ok    %-12s %s" $item $text]
  } else {
    puts [format "MISS  %-12s %s" $item $text]
    incr misses
  }
}

# Port patterns hold brackets that string match would read as a set.
proc port_match {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc side_of_setting {name} {
  foreach edge {west east north south} {
    foreach pattern [setting pins($edge)] {
      if {[port_match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

proc side_of {name sides} {
  upvar $sides side
  foreach edge {west east north south} {
    foreach pattern $side($edge) {
      if {[port_match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Read apart, so that no setting replaces a target of the same name
interp create settings_reader
settings_reader eval [list source $settings]
proc setting {name} {
  return [settings_reader eval [list set $name]]
}

verdict [expr {abs([setting utilization] - $target_utilization) < 1e-6}] settings \
  "starting utilization [setting utilization] (target $target_utilization)"
verdict [expr {abs([setting aspect_ratio] - $target_aspect) < 1e-6}] settings \
  "aspect ratio [setting aspect_ratio] (target $target_aspect)"
verdict [expr {[setting macro_halo] >= $target_halo}] settings \
  "macro halo [setting macro_halo] um (at least $target_halo)"
verdict [expr {abs([setting corridor_width] - $target_corridor) < 1e-6}] settings \
  "TX corridor [setting corridor_width] um (target $target_corridor)"
verdict [expr {[lindex [setting signal_layers] end] eq $top_signal_layer
               && [lindex [setting clock_layers] end] eq $top_signal_layer}] settings \
  "signal and clock layers [setting signal_layers], [setting clock_layers] (top $top_signal_layer)"
verdict [expr {[setting supply_layer] eq $supply_layer}] settings \
  "supply pins on [setting supply_layer] (target $supply_layer)"
verdict [expr {[setting scan_chains] eq $target_chains}] settings \
  "scan chains [llength [setting scan_chains]] on [setting scan_chains]"

foreach {name row orient} $target_macros {
  set listed ""
  foreach side {north south} {
    if {$name in [setting macro_row($side)]} {
      set listed $side
    }
  }
  foreach side {upper lower} {
    if {$name eq [setting coef_bank($side)]} {
      set listed $side
    }
  }
  set given [expr {$listed eq "" ? "none" : [setting orientation($listed)]}]
  verdict [expr {$listed eq $row && $given eq $orient}] settings \
    "$name in row $listed, $given (target $row, $orient)"
}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

if {[file extension $layout] eq ".def"} {
  read_kit_lefs
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# Clock domain of each register, from the functional constraints
read_kit_libs slow
read_sdc sdc/ddc_func.sdc
set domain_of {}
foreach clock {clk_adc clk_dec clk_ring clk_tx} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) < $tolerance * $target_aspect}] core \
  [format "aspect %.3f, %.1f x %.1f um" $aspect $core_width $core_height]

# Starting utilization from the floorplan, before any repair
if {$start eq ""} {
  verdict 0 utilization "no floorplan database given"
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  set start_block [[$start_db getChip] getBlock]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start_core [$start_block getCoreArea]
  set utilization [expr {$used / ([um [$start_core dx]] * [um [$start_core dy]])}]
  verdict [expr {abs($utilization - $target_utilization) < $tolerance}] utilization \
    [format "%.3f at the start (target %.2f)" $utilization $target_utilization]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set row_west  1e9
set row_south 0.0
set row_north 1e9
set macro_boxes {}
foreach {name row orient} $target_macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 macro "$name missing"
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  lappend macro_boxes [list $name $row $x0 $y0 $x1 $y1]
  set status [$inst getPlacementStatus]
  verdict [expr {$status in {FIRM LOCKED COVER}}] macro "$name is $status"
  verdict [expr {[$inst getOrient] eq $orient}] macro "$name orientation [$inst getOrient] (target $orient)"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                 && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] macro "$name inside the core"
  set edge_gap [expr {$row eq "north" ? [um [$core yMax]] - $y1
                      : $row eq "south" ? $y0 - [um [$core yMin]] : 0.0}]
  verdict [expr {$edge_gap < 4.0}] macro [format "%s %.2f um from its core edge" $name $edge_gap]
  if {$row in {north south}} {
    set row_west [expr {min($row_west, $x0)}]
  }
  if {$row eq "south"} {
    set row_south [expr {max($row_south, $y1)}]
  }
  if {$row eq "north"} {
    set row_north [expr {min($row_north, $y0)}]
  }
}
verdict [expr {$row_west >= [um [$core xMin]] + 0.25 * $core_width - 0.02 * $core_width}] macro \
  [format "macro rows start %.1f um east of the core's west edge (a quarter is %.1f)" \
     [expr {$row_west - [um [$core xMin]]}] [expr {0.25 * $core_width}]]

# Row neighbours keep two halos apart; the banks stand back to back.
set spacing_ok 1
foreach first $macro_boxes {
  foreach second $macro_boxes {
    lassign $first  name_a row_a ax0 ay0 ax1 ay1
    lassign $second name_b row_b bx0 by0 bx1 by1
    if {$name_a >= $name_b} {
      continue
    }
    set apart [expr {$row_a in {upper lower} && $row_b in {upper lower} ? 0.0 : 2 * $target_halo - 0.01}]
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($dx, $dy) < $apart} {
      verdict 0 halo [format "%s and %s only %.2f um apart" $name_a $name_b [expr {max($dx, $dy)}]]
      set spacing_ok 0
    }
  }
}
verdict $spacing_ok halo "macros at least two halos apart, banks back to back"

set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macro_boxes {
    lassign $macro name side x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 - $target_halo + 0.01 && [um [$box xMin]] < $x1 + $target_halo - 0.01
        && [um [$box yMax]] > $y0 - $target_halo + 0.01 && [um [$box yMin]] < $y1 + $target_halo - 0.01} {
      incr row_hits
    }
  }
}
verdict [expr {$row_hits == 0}] halo "$row_hits rows reach into a macro halo"

# A global placement still overlaps the macros; there the halos are held
# by blockages, and the cells themselves only once they are legal.
set cell_hits {}
set overlaps  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach macro $macro_boxes {
    lassign $macro name side x0 y0 x1 y1
    if {$x > $x0 - $target_halo && $x < $x1 + $target_halo && $y > $y0 - $target_halo && $y < $y1 + $target_halo} {
      lappend cell_hits [$inst getName]
    }
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr overlaps
    }
  }
}
set blocked 0
foreach macro $macro_boxes {
  lassign $macro name side x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]
        && [um [$box xMin]] <= max($x0 - $target_halo, [um [$core xMin]]) + 0.01
        && [um [$box yMin]] <= max($y0 - $target_halo, [um [$core yMin]]) + 0.01
        && [um [$box xMax]] >= min($x1 + $target_halo, [um [$core xMax]]) - 0.01
        && [um [$box yMax]] >= min($y1 + $target_halo, [um [$core yMax]]) - 0.01} {
      incr blocked
      break
    }
  }
}
verdict [expr {$blocked == [llength $macro_boxes]}] halo \
  "$blocked of [llength $macro_boxes] macros have a placement blockage over their halo"
if {$overlaps} {
  puts [format "note  %-12s %d cells still overlap macros, so the layout is not legal and the cells' halo check waits for it" \
    halo $overlaps]
} else {
  verdict [expr {[llength $cell_hits] == 0}] halo \
    "[llength $cell_hits] cells inside a macro halo [lrange $cell_hits 0 4]"
}

# --------------------------------------------------------------------------
# TX corridor
# --------------------------------------------------------------------------

set corridor_east [expr {$row_west - $target_halo}]
set corridor_west [expr {$corridor_east - $target_corridor}]
set tx_count 0
set tx_out   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne "clk_tx" || ![$inst isPlaced]} {
    continue
  }
  incr tx_count
  set box [$inst getBBox]
  set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
  if {[um [$box xMin]] < $corridor_west - 0.5 || [um [$box xMax]] > $corridor_east + 0.5
      || abs([um [$box yMin]] - $middle) > 0.25 * $core_height} {
    lappend tx_out [$inst getName]
  }
}
verdict [expr {$tx_count > 0 && [llength $tx_out] == 0}] corridor \
  [format "%d TX registers, %d outside x %.1f to %.1f um or the middle half of the height %s" \
     $tx_count [llength $tx_out] $corridor_west $corridor_east [lrange $tx_out 0 2]]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set target  [side_of $name target_side]
  set setting [side_of_setting $name]
  set box     [$bterm getBBox]
  set layer   ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  set actual ""
  if {[$box xMin] == $die_x0} { set actual west }
  if {[$box xMax] == $die_x1} { set actual east }
  if {[$box yMax] == $die_y1} { set actual north }
  if {[$box yMin] == $die_y0} { set actual south }
  set where [um [expr {$actual in {west east} ? [$box yMin] : [$box xMin]}]]
  set placed_ok [expr {$actual eq $target}]
  if {$actual in {north south} && $where > $row_west - $target_halo} {
    set placed_ok 0
  }
  if {$actual eq "east" && ($where < $row_south + $target_halo || $where > $row_north - $target_halo)} {
    set placed_ok 0
  }
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  if {$target eq "" || $setting ne $target || !$placed_ok
      || $level > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
    lappend pin_misses [format "%s on %s at %.1f um on %s (target %s, settings %s)" \
      $name $actual $where $layer $target $setting]
  }
}
verdict [expr {$pin_count > 0 && [llength $pin_misses] == 0}] pins \
  "$pin_count pins on their sides, north and south ones west of the macro rows"
foreach text [lrange $pin_misses 0 9] {
  verdict 0 pins $text
}

# --------------------------------------------------------------------------
# Routing and supply layers
# --------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level > 0 && $max_level <= $top_level}] layers \
  "signal routing up to level $max_level (target $top_signal_layer, level $top_level)"

set chip_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend supply_pin_layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
}
verdict [expr {$chip_shapes == 0}] layers "$chip_shapes supply shapes on $chip_layer"
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict [expr {$supply_pin_layers eq $supply_layer}] layers "supply pins on $supply_pin_layers"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------


proc group_of {domain} {
  return [expr {$domain eq "clk_dec" ? "clk_adc" : $domain}]
}

# Repair, clock and hold buffers are looked through, and antenna diodes are
# no loads.
set through_cells {^sg13g2_(buf|dlygate4sd[123])_}
set diode_cells   {^sg13g2_antenna}

# Loads of a net: pairs of an instance name (or port) and a pin name
proc loads_through_buffers {net} {
  global through_cells diode_cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $diode_cells [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp $through_cells [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list [$bterm getName] port]
  }
  return $loads
}

proc driver_through_buffers {net} {
  global through_cells
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp $through_cells [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc first_stage {inst} {
  global domain_of
  set name [$inst getName]
  if {[string match *.stage1* $name]} {
    return 1
  }
  set from [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$from eq "" || ![dict exists $domain_of [$from getName]] || ![dict exists $domain_of $name]} {
    return 0
  }
  return [expr {[group_of [dict get $domain_of [$from getName]]] ne [group_of [dict get $domain_of $name]]}]
}

set scan_flops  0
set plain_flops 0
set fanout_misses {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  incr scan_flops
  if {[first_stage $inst]} {
    set loads {}
    foreach load [loads_through_buffers [[$inst findITerm Q] getNet]] {
      lappend loads [lindex $load 0]
    }
    if {[llength [lsort -unique $loads]] != 1} {
      lappend fanout_misses [$inst getName]
    }
  }
}
verdict [expr {$plain_flops == 0}] scan "$scan_flops scan flip-flops, $plain_flops others"
verdict [expr {[llength $fanout_misses] == 0}] scan \
  "[llength $fanout_misses] synchronizer first stages feed more than their second stage [lrange $fanout_misses 0 2]"

set chained 0
set index 0
foreach domain $target_chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      lassign $load name pin
      if {$pin eq "port"} {
        if {$name eq "scan_out\[$index\]"} {
          set ended 1
        }
        continue
      }
      if {$pin eq "SCD"} {
        set last [$block findInst $name]
        lappend domains [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
        set next [[$last findITerm Q] getNet]
        incr length
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  set domains [lsort -unique $domains]
  verdict [expr {$ended && $domains eq $domain}] chain \
    "scan_in\[$index\] to scan_out\[$index\]: $length flip-flops on $domains (target $domain)"
  if {$last ne ""} {
    verdict [expr {![first_stage $last]}] chain "chain $index ends on [$last getName]"
  }
  incr chained $length
  incr index
}
verdict [expr {$chained == $scan_flops}] chain "$chained of $scan_flops scan flip-flops on the chains"

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
