# ==========================================================================
# floorplan.tcl  Core, macros, halos, pins and scan flip-flops
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/scan.tcl
source flow/pins.tcl
set_thread_count $thread_count

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

read_kit_lefs
read_kit_libs
read_verilog $build_dir/synth.v
link_design $top
read_sdc $sdc_func

# Synthesis buffers go; the clock divider's buffer carries clk_dec and stays.
foreach name $kept_cells {
  set_dont_touch [get_cells $name]
}
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# Untouchable cells would miss their supply connections.
foreach name $kept_cells {
  unset_dont_touch [get_cells $name]
}

# Scan twins go in before the power grid, since the swap crashes once it is built.
replace_scan_flops

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# --------------------------------------------------------------------------
# Core
# --------------------------------------------------------------------------

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: starting utilization %.3f (target %.2f)" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $utilization]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
                   [expr {$core_margin + $core_height}]]

# Tracks on the cells' grid; the platform's own miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

proc macro_size {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no macro $name"
  }
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Delay-line columns run west from the east edge, two halos apart.
lassign [macro_size [lindex $macro_row(north) 0]] line_width line_height
set columns {}
set x $core_east
foreach name $macro_row(north) {
  set x [snap [expr {$x - $line_width}] $core_west $site_width]
  set columns [linsert $columns 0 $x]
  set x [expr {$x - 2 * $macro_halo}]
}
set row_west  [lindex $columns 0]
set row_width [expr {$core_east - $row_west}]
if {$row_width > 0.75 * $core_width} {
  error [format "floorplan: the macro rows (%.1f um) no longer fit the eastern three quarters (%.1f um)" \
    $row_width [expr {0.75 * $core_width}]]
}

set north_y [snap [expr {$core_north - $line_height}] $core_south $row_height]
set south_y $core_south
foreach side {north south} y [list $north_y $south_y] {
  foreach name $macro_row($side) x $columns {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation($side) -exact
  }
}

# Coefficient banks back to back, centred on the middle column
lassign [macro_size $coef_bank(upper)] bank_width bank_height
set middle_x [expr {[lindex $columns 1] + $line_width / 2}]
set bank_x   [snap [expr {$middle_x - $bank_width / 2}] $core_west $site_width]
set bank_y   [snap [expr {($core_south + $core_north) / 2}] $core_south $row_height]
if {$bank_y + $bank_height + 2 * $macro_halo > $north_y
    || $bank_y - $bank_height - 2 * $macro_halo < $south_y + $line_height} {
  error "floorplan: the coefficient banks no longer fit between the macro rows"
}
place_macro -macro_name $coef_bank(upper) -location [list $bank_x $bank_y] \
  -orientation $orientation(upper) -exact
place_macro -macro_name $coef_bank(lower) -location [list $bank_x [expr {$bank_y - $bank_height}]] \
  -orientation $orientation(lower) -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Halos: no rows and no cells within them, which also closes the gaps
# between row neighbours
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# --------------------------------------------------------------------------
# TX corridor
# --------------------------------------------------------------------------

# The placer's fences diverge on a region this narrow, so the TX registers
# are placed here and fixed: each bit's two stages side by side, in rows
# centred on mid-height. Some registers are named after the ports that they
# drive, so they are found by their clock and their ports.
set tx_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [clock_domain $inst] eq $tx_clock} {
    lappend tx_flops $inst
  }
}
if {[llength $tx_flops] == 0} {
  error "floorplan: no register on $tx_clock"
}

set tx_order {}
for {set bit 0} {$bit < 97} {incr bit} {
  foreach inst $tx_flops {
    foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
      if {[$bterm getName] eq "tx_in\[$bit\]"} {
        lappend tx_order $inst
      }
    }
  }
  foreach inst $tx_flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "tx_out\[$bit\]"} {
        lappend tx_order $inst
      }
    }
  }
}
foreach inst $tx_flops {
  if {$inst ni $tx_order} {
    lappend tx_order $inst
  }
}

set corridor_east [snap [expr {$row_west - $macro_halo}] $core_west $site_width]
set corridor_west [expr {$core_west + $site_width
                         * ceil(($corridor_east - $corridor_width - $core_west) / $site_width - 1e-6)}]
set tx_width 0.0
foreach inst $tx_order {
  set tx_width [expr {$tx_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set tx_rows [expr {int(ceil(1.2 * $tx_width / ($corridor_east - $corridor_west)))}]
set y [snap [expr {($core_south + $core_north) / 2 - $tx_rows * $row_height / 2}] $core_south $row_height]
set x $corridor_west
foreach inst $tx_order {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$x + $width > $corridor_east} {
    set x $corridor_west
    set y [expr {$y + $row_height}]
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [ord::microns_to_dbu $y]} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}
puts [format "floorplan: %d TX registers in the corridor, x %.2f to %.2f um, y up to %.2f um" \
  [llength $tx_order] $corridor_west $corridor_east [expr {$y + $row_height}]]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_design_area
write_db $build_dir/floorplan.odb
