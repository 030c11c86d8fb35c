# ==========================================================================
# registers.tcl  Flip-flops of the start database, by name
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source eco/settings.tcl

read_db $eco_start

# Names as Yosys writes them, without the database's escapes
set channel [open $eco_dir/registers_start.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  puts $channel [string map {\\ {}} [$inst getName]]
  incr count
}
close $channel
puts "registers: $count flip-flops in $eco_start"
