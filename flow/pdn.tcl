# ==========================================================================
# pdn.tcl  Power grid for cells and SRAMs
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

# The SRAM array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Cell grid
# --------------------------------------------------------------------------

# Metal1 rails, Metal5 east-west and TopMetal1 north-south; the TopMetal1
# straps are the block's supply pins and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# A Metal5 strap over a rail blocks that rail's via stacks to TopMetal1, so
# each strap lies midway between two rails and its pair one row further.
add_pdn_stripe -grid core -layer Metal5 -width $strap_width(Metal5) \
  -pitch $strap_pitch(Metal5) -offset [expr {10.5 * $row_height}] \
  -spacing [expr {$row_height - $strap_width(Metal5)}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width(TopMetal1) \
  -pitch $strap_pitch(TopMetal1) -offset [expr {$strap_pitch(TopMetal1) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The macros' supply pins run north-south on Metal4; Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Cells are not placed yet, so only the grid's own shapes are checked here.
check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_vss.rpt

write_db $build_dir/pdn.odb
