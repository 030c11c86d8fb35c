# ==========================================================================
# check_macro_diodes.tcl  An antenna diode beside each SRAM input pin and
#                         beside each gate that an SRAM drives
# ==========================================================================
#
# Reads a database and finds, for each target of flow/macro_diodes.tcl, the
# nearest antenna diode on the target's net. A target without one, or with
# its nearest one beyond the reach below, is a miss; so is a layout with no
# target at all. Whether the diodes protect their gates is judged on the
# GDS by scripts/antenna_strict.py.

source flow/kit.tcl
source flow/settings.tcl
source flow/macro_diodes.tcl

set layout $::env(CHECK_LAYOUT)
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/layout/macro_diodes.rpt"}]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Farthest diode from its target, in um, along x plus y. The route stage
# legalizes each diode at the nearest free site: the rows stop at the 20 um
# halo, and a coefficient bank's edge carries 218 inputs, so on the routed
# layouts the farthest pin diode stands about 68 um from its pin and the
# farthest gate diode about 32 um from its gate. A diode beyond these reaches
# was moved off its target by a later stage, or its target by a repair.
set reach(pin)  100.0
set reach(gate) 50.0

# --------------------------------------------------------------------------
# Layout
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

read_db $layout
file mkdir [file dirname $report]
set summary [report_macro_diodes $report]

foreach class {pin gate} {
  lassign [dict get $summary $class] count missing farthest
  verdict [expr {$count > 0}] $class "$count targets"
  verdict [expr {$missing == 0}] $class "$missing targets without a diode on their net"
  verdict [expr {$farthest <= $reach($class)}] $class \
    [format "farthest diode %.2f um from its target, at most %.2f" $farthest $reach($class)]
}
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^(pin|gate)\s+(\S+)\s+(\S+)\s+(no diode|[0-9.]+ um)$} $line -> class pin net distance]} {
    if {$distance eq "no diode" || [string range $distance 0 end-3] > $reach($class)} {
      puts [format "      %-12s %s on %s: %s" $class $pin $net $distance]
    }
  }
}
close $channel

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

if {$misses} {
  puts "check_macro_diodes: $misses misses, see $report"
  exit 1
}
puts "check_macro_diodes: all targets met, see $report"
