# ==========================================================================
# check_start.tcl  Start cells kept in a database of the ECO
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source eco/settings.tcl
source eco/common.tcl

set layout [eco_setting CHECK_LAYOUT $eco_dir/final.odb]
read_db $layout

lassign [start_cell_changes $eco_dir/start_cells.txt] changes fill_removed
foreach line $changes {
  puts "MISS  start cell $line"
}
puts "start cells: [llength $changes] moved, resized or removed, $fill_removed fill cells removed, in $layout"
if {[llength $changes]} {
  exit 1
}
