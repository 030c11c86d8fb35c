# ==========================================================================
# common.tcl  Names and netlist walks shared by the ECO stages
# ==========================================================================

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# Brackets in a flat name are escaped in the database, as in the start netlist
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc cell_suffix {name} {
  return [regsub -all {[^A-Za-z0-9_.]} [string trim $name {_\\$}] _]
}

# --------------------------------------------------------------------------
# Added cells
# --------------------------------------------------------------------------

set new_register_set {}
if {[file exists $eco_dir/new_registers.txt]} {
  foreach name [read_lines $eco_dir/new_registers.txt] {
    dict set new_register_set $name 1
  }
}

proc is_new_register {inst} {
  return [dict exists $::new_register_set [plain_name [$inst getName]]]
}

proc is_added {inst} {
  return [expr {[string match $::eco_prefix* [$inst getName]] || [is_new_register $inst]}]
}

proc added_insts {block} {
  return [lmap inst [$block getInsts] {expr {[is_added $inst] ? $inst : [continue]}}]
}

proc new_register_insts {block} {
  set insts {}
  foreach name [dict keys $::new_register_set] {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco: new register $name is not in the database"
    }
    lappend insts $inst
  }
  return $insts
}

# --------------------------------------------------------------------------
# Netlist walks
# --------------------------------------------------------------------------

proc is_buffer_master {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net that the logic reads behind a port: past each buffer or delay
# cell that is the only load of its input net
proc past_input_buffers {net} {
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer_master [[[lindex $loads 0] getInst] getMaster]]} {
      return $net
    }
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return $net
    }
    set net [$output getNet]
  }
}

# --------------------------------------------------------------------------
# Start cells
# --------------------------------------------------------------------------

# Start cells whose master or place differ from the start, or that are
# gone, as lines for a report; fill is counted apart.
proc start_cell_changes {path} {
  set block [ord::get_db_block]
  set lines {}
  set fill_removed 0
  foreach line [read_lines $path] {
    lassign $line name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[string match sg13g2_fill_* $master]} {
        incr fill_removed
      } else {
        lappend lines "removed $name ($master)"
      }
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend lines "resized $name ($master to [[$inst getMaster] getName])"
    } elseif {[$inst getLocation] ne [list $x $y]} {
      lappend lines "moved $name from ($x $y) to ([join [$inst getLocation]])"
    }
  }
  return [list $lines $fill_removed]
}
