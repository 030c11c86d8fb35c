# ==========================================================================
# views.tcl  Abstract, netlists, timing models and SPEF of the block
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl

set views_dir    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set views_input  [expr {[info exists ::env(VIEWS_INPUT)] ? $::env(VIEWS_INPUT) : "$build_dir/final.odb"}]
set views_corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set views_sdc    sdc/ddc_views.sdc
set rcx_rules    $platform_dir/rcx_patterns.rules

file mkdir $views_dir
read_db $views_input

# --------------------------------------------------------------------------
# Abstract, netlists and constraints
# --------------------------------------------------------------------------

if {$views_corner eq ""} {
  # Every layer that the block uses is blocked over its whole area, so the
  # chip routes across it on TopMetal2 only.
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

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

  foreach sdc [list $sdc_func sdc/ddc_shift.sdc] {
    file copy -force $sdc $views_dir/[file tail $sdc]
  }
  exit
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_kit_libs $views_corner

# write_spef only warns when nothing was extracted, so an old SPEF goes first
# and the one read back is this run's.
set spef $views_dir/${top}_$views_corner.spef
file delete -force $spef

# The kit's rules hold one process corner, so each corner is extracted with it.
define_process_corner -ext_model_index 0 $views_corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

# The port budgets count from the built trees' mean arrival.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$views_corner -cell_name $top $views_dir/${top}_$views_corner.lib
write_sdc -no_timestamp $views_dir/${top}_views_$views_corner.sdc
