# ==========================================================================
# move_cell.tcl  ECO database with one start register moved
# ==========================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"
      && ![string match snap_sat_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    set channel [open $::env(BAD_NAME) w]
    puts $channel [$inst getName]
    close $channel
    break
  }
}
write_db $::env(BAD_OUTPUT)
