# ==========================================================================
# pin_table.tcl  Pin groups by edge, layer and span
# ==========================================================================

source flow/kit.tcl

set layout   $::env(CHECK_LAYOUT)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set output   [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : ""}]

set misses 0

proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

# Port patterns hold brackets that string match would read as a set.
proc port_match {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Read apart, so that no setting replaces a variable of this script
interp create settings_reader
settings_reader eval [list source $settings]
proc setting {name} {
  return [settings_reader eval [list set $name]]
}

set edges {west east north south}
set expected_layer(west)  [setting pin_layer_horizontal]
set expected_layer(east)  [setting pin_layer_horizontal]
set expected_layer(north) [setting pin_layer_vertical]
set expected_layer(south) [setting pin_layer_vertical]
set supply_layer          [setting supply_layer]

set groups {}
foreach edge $edges {
  foreach pattern [setting pins($edge)] {
    lappend groups $pattern $edge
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
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Edge, layer and position along the edge of each signal pin
set signal_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_ports $name
  set box    [$bterm getBBox]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box yMin] == [$die yMin]} { set edge south }
  set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_edge($name)  $edge
  set pin_layer($name) [join [lsort -unique $layers] /]
  set pin_along($name) [um $along]
}

# --------------------------------------------------------------------------
# Signal pin groups
# --------------------------------------------------------------------------

set rows {}
foreach {pattern edge} $groups {
  set group   [string map {{[*]} {}} $pattern]
  set members {}
  foreach name $signal_ports {
    if {[port_match $pattern $name]} {
      lappend members $name
      set grouped($name) 1
    }
  }
  if {![llength $members]} {
    miss "$group: no pin matches $pattern"
    continue
  }

  # Bits in index order, so that the first and last bit can be named
  set bits {}
  foreach name $members {
    set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
    lappend bits [list $index $name]
  }
  set bits [lsort -integer -index 0 $bits]
  set first [lindex $bits 0 1]
  set last  [lindex $bits end 1]

  set positions [lmap name $members {set pin_along($name)}]
  set low  [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set found_edges  [lsort -unique [lmap name $members {set pin_edge($name)}]]
  set found_layers [lsort -unique [lmap name $members {set pin_layer($name)}]]

  # Bit order along the edge, rising or falling with the index, or mixed
  set along [lmap bit $bits {set pin_along([lindex $bit 1])}]
  if {[llength $along] == 1} {
    set order ""
  } elseif {$along eq [lsort -real -increasing $along]} {
    set order rising
  } elseif {$along eq [lsort -real -decreasing $along]} {
    set order falling
  } else {
    set order mixed
  }

  foreach name $members {
    if {$pin_edge($name) ne $edge} {
      set actual [expr {$pin_edge($name) eq "" ? "no edge" : "the $pin_edge($name) edge"}]
      miss "$group: $name on $actual, settings $edge"
    }
    if {$pin_layer($name) ne $expected_layer($edge)} {
      miss "$group: $name on $pin_layer($name), settings $expected_layer($edge) on the $edge edge"
    }
  }

  lappend rows [list $group [llength $members] [join $found_edges /] [join $found_layers /] \
    [format %.2f $low] [format %.2f $high] $first [format %.2f $pin_along($first)] \
    $last [format %.2f $pin_along($last)] $order]
}

foreach name $signal_ports {
  if {![info exists grouped($name)]} {
    miss "$name is in no pin group of the settings"
  }
}

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name    [$bterm getName]
  set centres {}
  set layers  {}
  set widths  {}
  set bottom  1e12
  set top     -1e12
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers  [[$shape getTechLayer] getName]
      lappend centres [um [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
      lappend widths  [um [$shape getDX]]
      set bottom [expr {min($bottom, [um [$shape yMin]])}]
      set top    [expr {max($top, [um [$shape yMax]])}]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $centres]} {
    miss "$name has no pin shape"
    continue
  }
  if {$layers ne [list $supply_layer]} {
    miss "$name pins on $layers, settings $supply_layer"
  }
  set centres [lsort -real $centres]
  set pitches {}
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    lappend pitches [expr {$right - $left}]
  }
  set pitch ""
  if {[llength $pitches]} {
    set narrow [tcl::mathfunc::min {*}$pitches]
    set wide   [tcl::mathfunc::max {*}$pitches]
    set pitch  [format %.2f $narrow]
    if {$wide - $narrow > 0.01} {
      append pitch [format " to %.2f" $wide]
    }
  }
  lappend supply_rows [list $name [llength $centres] [join $layers /] \
    [format %.2f [tcl::mathfunc::min {*}$widths]] [format %.2f [lindex $centres 0]] \
    [format %.2f [lindex $centres end]] $pitch [format "%.2f to %.2f" $bottom $top]]
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

proc table {title rows} {
  set widths [lmap cell $title {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $title] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  set lines [linsert $lines 2 $rule]
  lappend lines $rule
  return $lines
}

set lines [list "Pin groups of $layout, positions in um along the edge, pin centres" ""]
lappend lines {*}[table {Group Pins Edge Layer From To "First bit" At "Last bit" At Order} $rows]
lappend lines "" "Supply pins, x of the strap centres in um" ""
lappend lines {*}[table {Net Straps Layer Width "First x" "Last x" Pitch "y extent"} $supply_rows]
puts [join $lines "\n"]

if {$output ne ""} {
  set channel [open $output w]
  puts $channel [join $lines "\n"]
  close $channel
}

if {$misses} {
  puts "pin_table: $misses misses"
  exit 1
}
puts "pin_table: [llength $rows] pin groups on their edges and layers"
