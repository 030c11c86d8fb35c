# ==========================================================================
# global_place.tcl  Global placement, pin order and scan chains
# ==========================================================================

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
# Constraints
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
  error "global_place: $unconnected supply pins are not connected"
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

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# Every endpoint must be timed, the scan inputs included.
check_setup -verbose > $report_dir/check_setup.rpt

write_db $build_dir/global_place.odb
