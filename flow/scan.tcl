# ==========================================================================
# scan.tcl  Scan flip-flop replacement and chain stitching by placement
# ==========================================================================

# --------------------------------------------------------------------------
# Netlist walking
# --------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"
                && ![[$inst getMaster] isBlock]}]
}

# The cell that drives a net, looking through buffers; empty for a port.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The clock tree that clocks a flip-flop: the functional input of every
# clock multiplexer, the clock input of every clock gate, up to a port or the
# divider buffer.
proc clock_domain {inst} {
  global clock_root
  set roots {}
  foreach {domain root} [array get clock_root] {
    dict set roots $root $domain
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $roots [$bterm getName]]} {
        return [dict get $roots [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[dict exists $roots [$cell getName]]} {
      return [dict get $roots [$cell getName]]
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_mux2_*   { set net [[$cell findITerm A0] getNet] }
      sg13g2_*lgcp_*  { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_*    -
      sg13g2_clkbuf_* -
      sg13g2_inv_*    -
      sg13g2_clkinv_* { set net [[$cell findITerm A] getNet] }
      default         { return "" }
    }
  }
  return ""
}

# clk_adc and clk_dec are timed together, so only the other trees are foreign.
proc timing_group {domain} {
  if {$domain eq "clk_dec"} {
    return clk_adc
  }
  return $domain
}

# A synchronizer's first stage: named so in the synchronizer modules, or
# loaded straight from a register of a foreign tree.
proc is_first_stage {inst domain} {
  if {[string match *.stage1* [$inst getName]]} {
    return 1
  }
  set from [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$from eq "" || ![is_flop $from]} {
    return 0
  }
  return [expr {[timing_group [clock_domain $from]] ne [timing_group $domain]}]
}

# --------------------------------------------------------------------------
# Replacement
# --------------------------------------------------------------------------

# Each flip-flop becomes its scan twin under the same name, with the scan
# enable on scan_en; the scan inputs are joined once the cells are placed.
proc replace_scan_flops {} {
  global scan_twin
  set block    [ord::get_db_block]
  set database [ord::get_db]
  set enable   [[$block findBTerm scan_en] getNet]
  set count    0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_twin($master)]} {
      continue
    }
    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$database findMaster $scan_twin($master)] $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flip-flops replaced by their scan twins"
  return $count
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# Chains run in stripes across each tree's registers, alternating in
# direction. A synchronizer's first stage is always followed by its second
# stage, so that its output feeds nothing else and no chain ends on it.
proc stitch_scan_chains {{stripe_um 40.0}} {
  global scan_chains
  set block [ord::get_db_block]
  set stripe [expr {int($stripe_um * [$block getDbUnitsPerMicron])}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      error "scan: [$inst getName] has no known clock tree"
    }
    dict lappend flops $domain $inst
  }

  foreach domain [lsort -unique $scan_chains] {
    set members {}
    if {[dict exists $flops $domain]} {
      set members [dict get $flops $domain]
    }

    # Segments: a first stage with its second stage, or one register
    set follower {}
    foreach inst $members {
      if {![is_first_stage $inst $domain]} {
        continue
      }
      set next ""
      foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [is_flop $load] && $load ne $inst} {
          set next $load
        }
      }
      if {$next eq "" || [clock_domain $next] ne $domain} {
        error "scan: first stage [$inst getName] has no second stage on $domain"
      }
      dict set follower $inst $next
    }
    set taken [dict values $follower]
    set segments {}
    foreach inst $members {
      if {$inst in $taken} {
        continue
      }
      lassign [instance_centre $inst] x y
      set row [expr {$y / $stripe}]
      set key [expr {$row % 2 ? -$x : $x}]
      set segment [list $inst]
      if {[dict exists $follower $inst]} {
        lappend segment [dict get $follower $inst]
      }
      lappend segments [list $row $key $segment]
    }
    set segments [lsort -integer -index 1 $segments]
    set segments [lsort -integer -index 0 $segments]

    # Split among the domain's chains in equal runs
    set indices [lsearch -all $scan_chains $domain]
    set count   [llength $indices]
    set total   [llength $segments]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last  [expr {($part + 1) * $total / $count - 1}]
      set chain {}
      foreach item [lrange $segments $first $last] {
        lappend chain {*}[lindex $item 2]
      }
      connect_chain [lindex $indices $part] $chain
      puts "scan: chain [lindex $indices $part] on $domain holds [llength $chain] flip-flops"
    }
  }
}

proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [llength $chain] == 0} {
    error "scan: chain $index has no ports or no registers"
  }

  set net [$scan_in getNet]
  foreach inst $chain {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [output_net $inst]
  }

  # The RTL ties scan_out low; its tie cell goes once nothing else uses it.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set cell [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old
    }
  }
}
