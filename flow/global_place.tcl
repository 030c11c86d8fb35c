# ==========================================================================
# global_place.tcl  Timing- and routability-driven global placement
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/stitch.odb
read_kit_libs
read_sdc $sdc_func
set_kit_rc

# The scan enable is left free in the flow, so that its net is buffered and
# the shift paths are timed too.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# Every endpoint must be timed, the scan inputs included.
check_setup -verbose > $report_dir/check_setup.rpt

write_db $build_dir/global_place.odb
