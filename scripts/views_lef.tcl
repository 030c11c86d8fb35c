# ==========================================================================
# views_lef.tcl  Abstract LEF read back against the final database
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl

set layout_db $::env(CHECK_LAYOUT)
set lef_file  $::env(CHECK_LEF)
set facts     $::env(CHECK_FACTS)

read_db $layout_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set misses 0
proc verdict {ok group text} {
  if {$ok} {
    puts [format "PASS  %-12s %s" $group $text]
  } else {
    puts [format "MISS  %-12s %s" $group $text]
    incr ::misses
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc box_text {layer box} {
  format "%s %s %s %s %s" $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# --------------------------------------------------------------------------
# Database facts
# --------------------------------------------------------------------------

set die  [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]

set database_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  dict set database_pins [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}

set channel [open $facts w]
puts $channel "die\t[microns [$die dx]]\t[microns [$die dy]]"
dict for {name fact} $database_pins {
  lassign $fact type shapes
  puts $channel "pin\t$name\t$type\t[lsort -unique [lmap shape $shapes { lindex $shape 0 }]]"
}
dict for {name count} $macros {
  puts $channel "macro\t$name\t$count"
}
close $channel

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

read_lef -library $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "MISS  macro        $lef_file holds no $top"
  exit 1
}

verdict [expr {[$master getType] eq "BLOCK"}] class "[$master getType], a block"
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] size \
  "[microns [$master getWidth]] by [microns [$master getHeight]] um, die [microns [$die dx]] by [microns [$die dy]] um"
set lef_site [expr {[$master getSite] eq "NULL" ? "none" : [[$master getSite] getName]}]
verdict [expr {$lef_site eq [$site getName]}] site "$lef_site, rows on [$site getName]"

# Pins on the database's layers and places, supply on TopMetal1 only
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
}
verdict [expr {[dict size $lef_pins] == [dict size $database_pins]}] pins \
  "[dict size $lef_pins] pins, database [dict size $database_pins]"

set moved 0
dict for {name fact} $database_pins {
  if {![dict exists $lef_pins $name]} {
    puts "MISS  pins         $name is missing from the abstract"
    incr moved
    continue
  }
  lassign $fact type shapes
  lassign [dict get $lef_pins $name] lef_type lef_shapes
  if {$lef_type ne $type || $lef_shapes ne $shapes} {
    puts "MISS  pins         $name: $lef_type [lindex $lef_shapes 0], database $type [lindex $shapes 0]"
    incr moved
  }
}
verdict [expr {$moved == 0}] pins "$moved pins differ from the database in use, layer or shape"

set supply_layers {}
dict for {name fact} $lef_pins {
  lassign $fact type shapes
  if {$type in {POWER GROUND}} {
    lappend supply_layers {*}[lmap shape $shapes { lindex $shape 0 }]
  }
}
verdict [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] supply \
  "supply pins on [lsort -unique $supply_layers]"

# Obstructions over the whole block on Metal1 to Metal5 and nowhere else
set blocked {}
set partial {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend blocked $layer
  if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != [$die dx] || [$box yMax] != [$die dy]} {
    lappend partial $layer
  }
}
set blocked [lsort -unique $blocked]
verdict [expr {$blocked eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] obstruction "on [join $blocked {, }]"
verdict [expr {[llength $partial] == 0}] obstruction "[llength $partial] obstructions short of the block's outline"

set chip_layer 0
dict for {name fact} $lef_pins {
  foreach shape [lindex $fact 1] {
    if {[lindex $shape 0] eq "TopMetal2"} {
      incr chip_layer
    }
  }
}
incr chip_layer [llength [lsearch -all $blocked TopMetal2]]
verdict [expr {$chip_layer == 0}] chip "$chip_layer shapes on TopMetal2"

if {$misses} {
  puts "views_lef: $misses checks failed"
  exit 1
}
puts "views_lef: the abstract agrees with the database"
