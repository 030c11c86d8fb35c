# ==========================================================================
# scan.tcl  New registers stitched into the chains of their trees
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/scan.tcl
source eco/settings.tcl
source eco/common.tcl
source eco/gaps.tcl

read_db $eco_dir/clock.odb
set block  [ord::get_db_block]
set report [open $eco_dir/scan.txt w]

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# What drives a scan input, through the buffers and hold cells that the
# flow put on the chain: a flip-flop, or a scan_in port by name.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each chain from its scan_in port to its scan_out port, as a list of
# flip-flops
proc trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set source [scan_source [$scan_in getNet]]
    if {$source eq ""} {
      error "scan: the scan input of [$inst getName] comes from no flip-flop or port"
    }
    if {[dict exists $next $source]} {
      error "scan: $source feeds two scan inputs"
    }
    dict set next $source $inst
  }
  set chains {}
  for {set index 0} {$index < [llength $scan_chains]} {incr index} {
    set chain {}
    set current "scan_in\[$index\]"
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    set last [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$last ne [lindex $chain end]} {
      error "scan: chain $index does not end on scan_out\[$index\]"
    }
    lappend chains $chain
  }
  return $chains
}

# The tree of a clocked cell, as clock_domain finds it before the trees
# were built; the built trees also hold delay cells.
proc built_tree {inst} {
  global clock_root
  set roots {}
  foreach {tree root} [array get clock_root] {
    dict set roots $root $tree
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $roots [$bterm getName]]} {
        return [dict get $roots [$bterm getName]]
      }
    }
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[dict exists $roots [$cell getName]]} {
      return [dict get $roots [$cell getName]]
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_mux2_*     { set net [[$cell findITerm A0] getNet] }
      sg13g2_*lgcp_*    { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_*      -
      sg13g2_clkbuf_*   -
      sg13g2_dlygate*   -
      sg13g2_inv_*      -
      sg13g2_clkinv_*   { set net [[$cell findITerm A] getNet] }
      default           { return "" }
    }
  }
  return ""
}

# A synchronizer's first stage: named so, or loaded straight from a
# register of a tree that is not timed with its own
proc first_stage {inst tree} {
  if {[string match *.stage1* [$inst getName]]} {
    return 1
  }
  set from [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$from eq "" || ![is_flop $from]} {
    return 0
  }
  return [expr {[timing_group [built_tree $from]] ne [timing_group $tree]}]
}

proc distance {first second} {
  lassign [centre_of $first] x1 y1
  lassign [centre_of $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set chains_before [trace_chains]

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# Each new register goes between the two neighbours in a chain of its own
# tree whose links to it are shortest together, never after a
# synchronizer's first stage. Ranked by the added length alone, a register
# on the line between two far neighbours took two long links, and one of
# them broke the antenna rule on Metal3. Its scan enable is the nearest
# scan enable net with room.
set enables {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [is_flop $inst]} {
    lappend enables $inst
  }
}

set chains $chains_before
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [new_register_insts $block]] {
  set domain [built_tree $inst]
  if {$domain eq ""} {
    error "scan: [$inst getName] is on no known clock tree"
  }
  set best ""
  set chain_index 0
  foreach chain $chains tree $scan_chains {
    if {$tree eq $domain} {
      for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set from [lindex $chain $position]
        set to   [lindex $chain [expr {$position + 1}]]
        if {[first_stage $from $domain]} continue
        set links [expr {[distance $from $inst] + [distance $inst $to]}]
        if {$best eq "" || $links < [lindex $best 0]} {
          set best [list $links $chain_index $position $from $to]
        }
      }
    }
    incr chain_index
  }
  if {$best eq ""} {
    error "scan: no chain on $domain for [$inst getName]"
  }
  lassign $best links chain_index position from to
  set feed [[$to findITerm SCD] getNet]
  [$inst findITerm SCD] connect $feed
  [$to findITerm SCD] disconnect
  [$to findITerm SCD] connect [[$inst findITerm Q] getNet]
  lset chains $chain_index [linsert [lindex $chains $chain_index] [expr {$position + 1}] $inst]

  set enable ""
  foreach item [lsort -integer -index 0 [lmap other $enables {list [distance $inst $other] $other}]] {
    set net [[[lindex $item 1] findITerm SCE] getNet]
    if {[llength [net_loads $net]] < $clock_fanout} {
      set enable $net
      break
    }
  }
  if {$enable eq ""} {
    error "scan: no scan enable net with room for [$inst getName]"
  }
  [$inst findITerm SCE] connect $enable
  lappend enables $inst
  puts $report [format "%s: chain %d (%s) between %s and %s, links %.1f um; scan enable %s" \
    [$inst getName] $chain_index $domain [$from getName] [$to getName] [expr {$links / 1000.0}] [$enable getName]]
}

# --------------------------------------------------------------------------
# Check and report
# --------------------------------------------------------------------------

# The chains are traced again from the netlist, and must hold every new
# register once.
set chains_after [trace_chains]
set count 0
foreach chain $chains_after {
  foreach inst $chain {
    if {[is_new_register $inst]} {
      incr count
    }
  }
}
if {$count != [llength [new_register_insts $block]]} {
  error "scan: $count new registers on the chains, not [llength [new_register_insts $block]]"
}

puts $report "chain  tree      before  after"
set index 0
foreach before $chains_before after $chains_after tree $scan_chains {
  puts $report [format "%5d  %-8s  %6d  %5d" $index $tree [llength $before] [llength $after]]
  incr index
}
close $report

write_db $eco_dir/scan.odb
