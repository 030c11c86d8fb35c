# ==========================================================================
# check_routing.tcl  Routing, supply and chip layers of a routed layout
# ==========================================================================

source flow/kit.tcl

set layout $::env(CHECK_LAYOUT)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set top_signal_layer Metal5
set supply_layers    {Metal1 Metal4 Metal5 TopMetal1}
set top_supply_layer TopMetal1
set chip_layer       TopMetal2

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

set misses 0

proc verdict {ok item text} {
  global misses
  if {$ok} {
    puts [format "ok    %-12s %s" $item $text]
  } else {
    puts [format "MISS  %-12s %s" $item $text]
    incr misses
  }
}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

if {[file extension $layout] eq ".def"} {
  read_kit_lefs
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc level {layer} {
  return [$layer getRoutingLevel]
}

foreach name [list $top_signal_layer $top_supply_layer $chip_layer {*}$supply_layers] {
  if {[$tech findLayer $name] eq "NULL"} {
    verdict 0 layers "$name is not a layer of the technology"
  }
}
if {$misses} {
  puts "check_routing: $misses misses"
  exit 1
}
set top_signal_level [level [$tech findLayer $top_signal_layer]]
set top_supply_level [level [$tech findLayer $top_supply_layer]]
set chip_level       [level [$tech findLayer $chip_layer]]

# A via counts at its upper metal layer, a cut layer at the metal above it.
proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc sbox_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}

proc shape_level {layer} {
  if {[$layer getType] eq "CUT"} {
    return [level [$layer getUpperLayer]]
  }
  return [level $layer]
}

# --------------------------------------------------------------------------
# Signal and clock nets
# --------------------------------------------------------------------------

set routed_nets   0
set unrouted_nets 0
set signal_nets   0
set via_count     0
set high_signal   {}
array set length_on {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set length_on([$layer getName]) 0
  }
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set name [$net getName]

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted_nets
    }
  } else {
    incr routed_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          incr via_count
          set top [[via_of $shape] getTopLayer]
          if {[level $top] > $top_signal_level} {
            lappend high_signal "$name via to [$top getName]"
          }
        } else {
          set layer [$shape getTechLayer]
          set length_on([$layer getName]) [expr {$length_on([$layer getName]) + [$shape getLength]}]
          if {[shape_level $layer] > $top_signal_level} {
            lappend high_signal "$name wire on [$layer getName]"
          }
        }
      }
    }
  }

  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      set layer [sbox_layer $box]
      if {[shape_level $layer] > $top_signal_level} {
        lappend high_signal "$name special wire on [$layer getName]"
      }
    }
  }

  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[shape_level $layer] > $top_signal_level} {
          lappend high_signal "$name pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
}

verdict [expr {$routed_nets > 0 && $unrouted_nets == 0}] routing \
  "$routed_nets of $signal_nets signal and clock nets routed, $unrouted_nets with two or more terminals unrouted"
verdict [expr {[llength $high_signal] == 0}] signal \
  "[llength $high_signal] signal or clock shapes above $top_signal_layer"
foreach text [lrange $high_signal 0 9] {
  verdict 0 signal $text
}

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

set supply_shapes 0
set stray_supply  {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      incr supply_shapes
      if {[$box isVia]} {
        set top [sbox_layer $box]
        if {[level $top] > $top_supply_level} {
          lappend stray_supply "$name via to [$top getName]"
        }
      } elseif {[[$box getTechLayer] getName] ni $supply_layers} {
        lappend stray_supply "$name special wire on [[$box getTechLayer] getName]"
      }
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr supply_shapes
        if {[$shape isVia]} {
          set top [[via_of $shape] getTopLayer]
          if {[level $top] > $top_supply_level} {
            lappend stray_supply "$name via to [$top getName]"
          }
        } elseif {[[$shape getTechLayer] getName] ni $supply_layers} {
          lappend stray_supply "$name wire on [[$shape getTechLayer] getName]"
        }
      }
    }
  }

  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_shapes
        if {[[$box getTechLayer] getName] ni $supply_layers} {
          lappend stray_supply "$name pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

verdict [expr {$supply_shapes > 0 && [llength $stray_supply] == 0}] supply \
  "$supply_shapes supply shapes, [llength $stray_supply] off [join $supply_layers {, }] or with vias above $top_supply_layer"
foreach text [lrange $stray_supply 0 9] {
  verdict 0 supply $text
}

# --------------------------------------------------------------------------
# Chip layer
# --------------------------------------------------------------------------

# Every shape on the chip layer or its via layer below, whatever it belongs to
proc on_chip_level {layer} {
  global chip_level
  return [expr {$layer ne "NULL" && [shape_level $layer] >= $chip_level}]
}

set chip_shapes {}
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      set layer [sbox_layer $box]
      if {[on_chip_level $layer]} {
        lappend chip_shapes "[$net getName] special wire on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[on_chip_level [$box getTechLayer]]} {
        lappend chip_shapes "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[on_chip_level [$box getTechLayer]]} {
    lappend chip_shapes "obstruction on [[$box getTechLayer] getName]"
  }
}
foreach fill [$block getFills] {
  if {[on_chip_level [$fill getTechLayer]]} {
    lappend chip_shapes "fill on [[$fill getTechLayer] getName]"
  }
}

# Masters in use, since their pins and obstructions are streamed with them
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {master_name master} $masters {
  foreach box [$master getObstructions] {
    if {[on_chip_level [$box getTechLayer]]} {
      lappend chip_shapes "$master_name obstruction on [[$box getTechLayer] getName]"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[on_chip_level [$box getTechLayer]]} {
          lappend chip_shapes "$master_name pin [$mterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

verdict [expr {[llength $chip_shapes] == 0}] chip \
  "[llength $chip_shapes] shapes on $chip_layer or its vias, in nets, pins, obstructions, fill and masters"
foreach text [lrange $chip_shapes 0 9] {
  verdict 0 chip $text
}

# --------------------------------------------------------------------------
# Wire length of signal and clock nets
# --------------------------------------------------------------------------

set total 0
puts ""
puts [format "%-12s %14s" layer "length (um)"]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set microns [ord::dbu_to_microns $length_on([$layer getName])]
  set total [expr {$total + $microns}]
  puts [format "%-12s %14.1f" [$layer getName] $microns]
}
puts [format "%-12s %14.1f" total $total]
puts [format "%-12s %14d" vias $via_count]
puts ""

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

if {$misses} {
  puts "check_routing: $misses misses"
  exit 1
}
puts "check_routing: all targets met"
