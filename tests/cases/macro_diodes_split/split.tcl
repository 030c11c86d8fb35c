# ==========================================================================
# split.tcl  A repair's split of an SRAM pin's net from its diode
# ==========================================================================
#
# Reads a routed database whose SRAM pins have their diodes, and does to
# one pin what a buffering repair does: a buffer beside the pin takes the
# pin onto a net of its own, and the diode stays on the driver's side.
# scripts/check_macro_diodes.tcl must then find the pin without a diode,
# and mend.tcl must give it one back.
#
#   SPLIT_INPUT   routed database with the macros' diodes
#   SPLIT_PIN     the SRAM input pin to split off, instance/pin
#   SPLIT_OUTPUT  database written

source flow/kit.tcl
source flow/settings.tcl
source flow/macro_diode_repair.tcl

read_db $::env(SPLIT_INPUT)
set block [ord::get_db_block]
# a repair works on the block without its fill, as the flow's steps do
remove_fillers

lassign [split $::env(SPLIT_PIN) /] inst_name pin_name
set macro [$block findInst $inst_name]
if {$macro eq "NULL"} {
  error "split: no instance $inst_name"
}
set iterm [$macro findITerm $pin_name]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "split: no connected pin $::env(SPLIT_PIN)"
}
set net [$iterm getNet]
lassign [lrange [macro_diode_target $net $iterm pin] 1 2] x y
if {[nearest_diode $net $x $y] < 0} {
  error "split: $::env(SPLIT_PIN) has no diode on [$net getName] to split it from"
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] split_buffer]
set out    [odb::dbNet_create $block split_buffer_net]
[$buffer findITerm A] connect $net
$iterm disconnect
$iterm connect $out
[$buffer findITerm X] connect $out
$buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
$buffer setPlacementStatus PLACED
legalize_macro_diodes [list $buffer]
global_connect
puts "split: $::env(SPLIT_PIN) moved from [$net getName] to [$out getName] behind split_buffer"
write_db $::env(SPLIT_OUTPUT)
