# ==========================================================================
# patch.tcl  New registers, their cones and the read multiplexer
# ==========================================================================

package require json
source flow/kit.tcl
source flow/settings.tcl
source flow/eco_nets.tcl
source eco/settings.tcl
source eco/common.tcl

read_db $eco_start
set block [ord::get_db_block]
set report [open $eco_dir/patch.txt w]

# Every net's pins before the ECO, for routing and for the parasitics
set signatures [open $eco_dir/start_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $signatures [list [$net getName] [net_signature $net]]
  }
}
close $signatures

# Every start cell with its master and place, which later stages must keep
set channel [open $eco_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $channel

# --------------------------------------------------------------------------
# Cone netlist
# --------------------------------------------------------------------------

set channel [open $eco_dir/cone.json]
set cone [dict get [json::json2dict [read $channel]] modules $top]
close $channel
set cells [dict get $cone cells]

set new_registers {}
foreach name [read_lines $eco_dir/new_registers.txt] {
  dict set new_registers $name 1
}

# Drivers of the cone's bits: a cone cell's output or an input port
set driver {}
dict for {name cell} $cells {
  dict for {pin bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $pin] eq "output"} {
      dict set driver [lindex $bits 0] [list cell $name $pin]
    }
  }
}
dict for {name port} [dict get $cone ports] {
  if {[dict get $port direction] ne "input"} continue
  set index 0
  foreach bit [dict get $port bits] {
    set bus [expr {[llength [dict get $port bits]] > 1 ? "$name\[$index\]" : $name}]
    dict set driver $bit [list port $bus]
    incr index
  }
}

# A readable name for each bit, RTL names first
set bit_name {}
foreach pass {rtl any} {
  dict for {name net} [dict get $cone netnames] {
    if {[dict get $net hide_name]} continue
    if {$pass eq "rtl" && [string index $name 0] eq "_"} continue
    set bits [dict get $net bits]
    set index 0
    foreach bit $bits {
      if {![dict exists $bit_name $bit]} {
        dict set bit_name $bit [expr {[llength $bits] > 1 ? "$name\[$index\]" : $name}]
      }
      incr index
    }
  }
}

# Synthesis buffers are left out, as the floorplan took them out of the
# start netlist: a buffer's output bit stands for its input bit.
proc is_buffer {type} {
  return [regexp {^sg13g2_buf_[0-9]+$} $type]
}
set alias {}
dict for {name cell} $cells {
  if {[is_buffer [dict get $cell type]]} {
    set connections [dict get $cell connections]
    dict set alias [lindex [dict get $connections X] 0] [lindex [dict get $connections A] 0]
  }
}
proc resolve {bit} {
  while {[dict exists $::alias $bit]} {
    set bit [dict get $::alias $bit]
  }
  return $bit
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# New registers keep their names and take the scan twin of their
# synthesis cell; the other cone cells get the ECO prefix. Cells that
# drive the cone from outside (registers and macros of the start
# netlist) are found by name in the database.
set database [ord::get_db]
set created  {}
set counts   {}
dict for {name cell} $cells {
  set type [dict get $cell type]
  if {[dict exists $new_registers $name]} {
    set master [$database findMaster $scan_twin($type)]
    set inst [odb::dbInst_create $block $master [db_name $name]]
    dict incr counts "flip-flop $scan_twin($type)"
  } elseif {[is_buffer $type]} {
    dict incr counts "synthesis buffer left out"
    continue
  } else {
    set master [$database findMaster $type]
    if {$master eq "NULL"} {
      error "patch: no master $type for $name"
    }
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      dict incr counts "start register or macro at the boundary"
      continue
    }
    set inst [odb::dbInst_create $block $master $eco_prefix[cell_suffix $name]]
    dict incr counts "logic $type"
  }
  if {$inst eq "NULL"} {
    error "patch: $name could not be created"
  }
  dict set created $name $inst
}

# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------

# A bit that a new cell drives gets a new net. A bit from the boundary is
# the net that the same register or port drives in the database: a
# register's Q net, or the net after a port's input buffers.
set net_of {}
proc bit_net {bit} {
  global net_of driver created cells block eco_prefix bit_name
  set bit [resolve $bit]
  if {[dict exists $net_of $bit]} {
    return [dict get $net_of $bit]
  }
  if {![string is integer -strict $bit]} {
    error "patch: constant $bit in the cone"
  }
  if {![dict exists $driver $bit]} {
    error "patch: bit $bit has no driver in the cone"
  }
  lassign [dict get $driver $bit] kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "patch: no port $name in the database"
    }
    set net [past_input_buffers [$bterm getNet]]
  } elseif {[dict exists $created $name]} {
    set label [expr {[dict exists $bit_name $bit] ? [dict get $bit_name $bit] : "n$bit"}]
    set net_name [db_name $eco_prefix[string trim $label _]]
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name [db_name ${eco_prefix}n$bit]
    }
    set net [odb::dbNet_create $block $net_name]
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "patch: boundary cell $name is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "patch: $name/$pin has no net in the database"
    }
  }
  dict set net_of $bit $net
  return $net
}

# Clock, reset and scan pins of the new registers are joined in later
# stages, where their places are known.
set later {CLK RESET_B SCD SCE}
dict for {name inst} $created {
  set new_register [dict exists $new_registers $name]
  dict for {pin bits} [dict get $cells $name connections] {
    if {$new_register && $pin in $later} continue
    [$inst findITerm $pin] connect [bit_net [lindex $bits 0]]
  }
}

# --------------------------------------------------------------------------
# Read multiplexer
# --------------------------------------------------------------------------

# The address decode reads the ring input word where the start netlist's
# decoder reads it, past the port buffers.
set address 0
foreach bit $address_ones {
  set address [expr {$address | (1 << ($bit - 16))}]
}
if {$address != $snap_sat_addr || [llength [lsort -unique [concat $address_ones $address_zeros]]] != 10} {
  error "patch: the address bits do not decode [format 0x%03x $snap_sat_addr]"
}
proc word_bit {index} {
  return [past_input_buffers [[[ord::get_db_block] findBTerm "ring_in_data\[$index\]"] getNet]]
}

proc add_gate {master name inputs} {
  global block eco_prefix counts
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $eco_prefix$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block $eco_prefix${name}_net]
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
  dict incr counts "read multiplexer $master"
  return $output
}

lassign [lmap bit $address_ones {word_bit $bit}] one_0 one_1 one_2 one_3
lassign [lmap bit $address_zeros {word_bit $bit}] zero_0 zero_1 zero_2 zero_3 zero_4 zero_5
lassign [lmap bit $write_bits {word_bit $bit}] op_0 op_1
set ones    [add_gate sg13g2_and4_1 read_sat_ones   [list A $one_0 B $one_1 C $one_2 D $one_3]]
set zeros_a [add_gate sg13g2_nor4_1 read_sat_zeros0 [list A $zero_0 B $zero_1 C $zero_2 D $zero_3]]
set zeros_b [add_gate sg13g2_nor2_1 read_sat_zeros1 [list A $zero_4 B $zero_5]]
set read    [add_gate sg13g2_or2_1  read_sat_op     [list A $op_0 B $op_1]]

# One select for each half of the word, to keep within the fanout limit
set select(0) [add_gate sg13g2_and4_1 read_sat_select0 [list A $ones B $zeros_a C $zeros_b D $read]]
set select(1) [add_gate sg13g2_and4_1 read_sat_select1 [list A $ones B $zeros_a C $zeros_b D $read]]

# Each response bit is ORed with the selected snapshot bit; the loads of
# the response net move to the OR's output.
for {set index 0} {$index < 16} {incr index} {
  set response [$block findNet [db_name "$response_net\[$index\]"]]
  set snapshot [$block findInst [db_name "$snap_sat_word\[[expr {$snap_sat_low + $index}]\]\$_DFFE_PN0P_"]]
  if {$response eq "NULL" || $snapshot eq "NULL"} {
    error "patch: response bit $index or its snapshot register is missing"
  }
  set loads [lmap iterm [$response getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set merged [add_gate sg13g2_a21o_1 read_sat_$index \
    [list A1 $select([expr {$index / 8}]) A2 [[$snapshot findITerm Q] getNet] B1 $response]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $merged
  }
}

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------

# Without the synthesis buffers, and with the cones reading start nets,
# some nets pass the kit's fanout limit. Their added loads go behind
# buffers; where the start loads and the buffers would still pass it,
# start loads go behind the buffers too. A start net that was over the
# limit already (scan_mode, a constant in both modes) is left as it was.
set buffer_master [$database findMaster $fanout_buffer]
set fanout_count 0
set touched {}
foreach inst [added_insts $block] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set loads [net_loads $net]
  if {[llength $loads] <= $clock_fanout} continue
  set moving {}
  set staying {}
  foreach iterm $loads {
    if {[is_added [$iterm getInst]]} {
      lappend moving $iterm
    } else {
      lappend staying $iterm
    }
  }
  if {[llength $staying] > $clock_fanout} {
    puts $report "fanout: [$net getName] had [llength $staying] loads before the ECO, left so"
    continue
  }
  while {[llength $staying] + ([llength $moving] + $clock_fanout - 1) / $clock_fanout > $clock_fanout} {
    lappend moving [lindex $staying end]
    set staying [lrange $staying 0 end-1]
  }
  for {set first 0} {$first < [llength $moving]} {incr first $clock_fanout} {
    set name ${eco_prefix}fanout_$fanout_count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [lrange $moving $first [expr {$first + $clock_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr fanout_count
  }
  puts $report "fanout: [$net getName] [llength $loads] loads, [llength $moving] behind buffers"
}
dict set counts "fanout $fanout_buffer" $fanout_count

# --------------------------------------------------------------------------
# Checks and report
# --------------------------------------------------------------------------

global_connect

# Every pin of every added cell is on a net, but for the pins left to
# later stages.
set open 0
foreach inst [added_insts $block] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni $later} {
      puts $report "open pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  error "patch: $open pins of added cells are open"
}

puts $report "added cells"
dict for {kind count} [lsort -stride 2 $counts] {
  puts $report [format "  %-50s %5d" $kind $count]
}
puts $report "start nets that gained loads, fanout after the patch"
set crowded 0
foreach net [$block getNets] {
  set added 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match $eco_prefix* [[$iterm getInst] getName]] || [is_new_register [$iterm getInst]]} {
      incr added
    }
  }
  if {$added == 0 || [string match $eco_prefix* [$net getName]]} continue
  puts $report [format "  %-50s %2d loads, %2d added" [$net getName] $loads $added]
  if {$loads > $clock_fanout} {
    incr crowded
  }
}
puts $report "$crowded start nets over the fanout limit of $clock_fanout"
close $report

write_db $eco_dir/patch.odb
