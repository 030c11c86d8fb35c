# ==========================================================================
# cones.tcl  New registers and their fan-in cones from synthesis
# ==========================================================================

yosys -import
source flow/kit.tcl
source flow/settings.tcl
source eco/settings.tcl
source eco/common.tcl

foreach lib [corner_libs slow] {
  read_liberty -lib $lib
}
read_verilog $eco_netlist
hierarchy -top $top

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------

# Register names are kept by both syntheses, so a register of the new
# netlist that the start database lacks is new. A start register that the
# new netlist lacks would fail the equivalence run, so it stops the ECO.
select -write $eco_dir/registers_netlist.txt t:sg13g2_*df*
set netlist_registers [lmap name [read_lines $eco_dir/registers_netlist.txt] {string range $name [string length $top/] end}]
set start_registers   [read_lines $eco_dir/registers_start.txt]
foreach name $start_registers {
  set in_start($name) 1
}
foreach name $netlist_registers {
  set in_netlist($name) 1
}
set new_registers [lsort [lmap name $netlist_registers {expr {[info exists in_start($name)] ? [continue] : $name}}]]
set lost_registers [lsort [lmap name $start_registers {expr {[info exists in_netlist($name)] ? [continue] : $name}}]]
write_lines $eco_dir/new_registers.txt $new_registers
puts "cones: [llength $netlist_registers] registers in the netlist, [llength $start_registers] in the database,\
  [llength $new_registers] new"
if {[llength $lost_registers]} {
  error "cones: [llength $lost_registers] registers of the database are not in the netlist: [lrange $lost_registers 0 9]"
}
if {[llength $new_registers] == 0} {
  error "cones: the netlist has no register that the database lacks"
}
select -set new {*}[lmap name $new_registers {string cat $top/ $name}]

# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

# From each new register's D pin back to registers, clock gates, macros
# and ports. The expansion does not pass any pin of a storage cell or a
# macro; one more step then takes in the cells that drive the cone, so
# that each boundary net comes with its register.
proc storage_cells {liberty} {
  set cells {}
  set channel [open $liberty]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell} $line]} {
      lappend cells $cell
    }
  }
  close $channel
  return [lsort -unique $cells]
}
set stop_types [concat [storage_cells [lindex [corner_libs slow] 0]] $sram_masters]
select -set cone @new %ci:+\[D\] %ci*:-[join $stop_types ,]
select -set cone @cone %ci1
select -write $eco_dir/cone.txt @cone t:* %i

# New registers' loads outside the cones: the read multiplexer, which the
# ECO patches by hand
select -set outputs @new %co:+\[Q\] @new %d
select -write $eco_dir/outside_loads.txt @outputs %co t:* %i @cone %d
puts "cones: [llength [read_lines $eco_dir/cone.txt]] cells in the cones and at their inputs,\
  [llength [read_lines $eco_dir/outside_loads.txt]] loads of new registers outside them"

# --------------------------------------------------------------------------
# Reset and clock partners
# --------------------------------------------------------------------------

# Each new register with the registers of its own unit that share its
# reset or clock net in the netlist; later stages take the reset net and
# the clock leaf of a near one.
foreach pin {RESET_B CLK} file {reset_partners.txt clock_partners.txt} {
  set partners {}
  foreach name $new_registers {
    set unit [string range $name 0 [string last . [lindex [split $name \[] 0]]]
    select -write $eco_dir/partners.txt $top/$name %ci:+\[$pin\] %co:+\[$pin\] t:* %i @new %d
    set mates {}
    foreach mate [read_lines $eco_dir/partners.txt] {
      set mate [string range $mate [string length $top/] end]
      if {$mate ne "" && [string first $unit $mate] == 0} {
        lappend mates $mate
      }
    }
    if {[llength $mates] == 0} {
      error "cones: $name has no register of its unit on its $pin net"
    }
    lappend partners [list $name [lsort $mates]]
  }
  write_lines $eco_dir/$file $partners
}
file delete $eco_dir/partners.txt

# --------------------------------------------------------------------------
# Cone netlist
# --------------------------------------------------------------------------

delete @cone %n
write_json $eco_dir/cone.json
