# ==========================================================================
# check_constraints.tcl  Unmatched SDC names and unconstrained endpoints
# ==========================================================================

source flow/kit.tcl

set layout $::env(CHECK_LAYOUT)
set mode   $::env(CHECK_MODE)
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "sdc/ddc_$mode.sdc"}]
set report [file rootname $layout].check_setup_$mode.rpt

read_db $layout
read_kit_libs slow

# --------------------------------------------------------------------------
# Names that match nothing
# --------------------------------------------------------------------------

set misses 0

# Each object query of the SDC is wrapped so that an empty result counts.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0} {
      puts "MISS  COMMAND $args matches nothing"
      incr ::misses
    }
    return $found
  }]
}

read_sdc $sdc

# --------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# --------------------------------------------------------------------------

# Ports without a delay are left to signoff's own port rules, which excuse
# the scan ports that the flow adds and a forwarded clock's port; a
# forwarded clock's port is no unconstrained endpoint either.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

check_setup -verbose > $report
set channel [open $report]
set heading ""
set listed  {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Warning: There (is|are) [0-9]+ } $line]} {
    set heading $line
    continue
  }
  set name [string trim $line]
  if {$heading ne "" && $name ne ""} {
    dict lappend listed $heading $name
  }
}
close $channel

dict for {heading names} $listed {
  if {[regexp {missing set_(input|output)_delay} $heading]} {
    puts "note  $heading"
    continue
  }
  set faults {}
  foreach name $names {
    if {![regexp {unconstrained endpoint} $heading] || $name ni $clock_ports} {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    puts "MISS  $heading [lrange $faults 0 9]"
    incr misses
  } else {
    puts "note  $heading: the forwarded clock's port $names"
  }
}

if {$misses} {
  puts "check_constraints: $misses misses in mode $mode, see $report"
  exit 1
}
puts "check_constraints: mode $mode has every name matched and every endpoint constrained"
