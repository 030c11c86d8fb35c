# ==========================================================================
# stitch.tcl  First placement, pin order and scan chains
# ==========================================================================
#
# A placement without the pins orders the pins and stitches the scan chains
# by location. The floorplan and constraint checks of CI judge this
# database, so that CI needs no timing-driven placement.

source flow/kit.tcl
source flow/settings.tcl
source flow/scan.tcl
source flow/pins.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb
read_kit_libs
read_sdc $sdc_func
set_kit_rc

# The scan enable is left free in the flow, so that its net is buffered and
# the shift paths are timed too.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Supply
# --------------------------------------------------------------------------

# The grid is checked as drawn; every cell's supply pins must be on its nets.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "stitch: $unconnected supply pins are not connected"
}

# --------------------------------------------------------------------------
# Placement before the pins
# --------------------------------------------------------------------------

global_placement -skip_io -density $place_density

constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

stitch_scan_chains

write_db $build_dir/stitch.odb
