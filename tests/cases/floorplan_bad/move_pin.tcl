# ==========================================================================
# move_pin.tcl  Moves one pin to the east edge of a layout
# ==========================================================================

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set die   [$block getDieArea]

set bterm [$block findBTerm $::env(PIN)]
if {$bterm eq "NULL"} {
  error "move_pin: no pin $::env(PIN)"
}
set pin   [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set y0    [$shape yMin]
set y1    [$shape yMax]
odb::dbBPin_destroy $pin

set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
$moved setPlacementStatus PLACED

write_def $::env(DEF)
