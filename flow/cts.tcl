# ==========================================================================
# cts.tcl  Clock trees and the clk_dec divider tap
# ==========================================================================

source flow/kit.tcl
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb
read_kit_libs {slow}
read_sdc $sdc_func
set_kit_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock buffers too, so leaf clusters hold
# at most 8 sinks.
clock_tree_synthesis \
  -root_buf                     $cts_root_buffer \
  -buf_list                     $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers     $cts_buffer_distance \
  -delay_buffer_derate          $cts_macro_balance \
  -apply_ndr                    none

repair_clock_nets

# --------------------------------------------------------------------------
# Tree editing
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

# A buffer of the tree at x y (its centre), driving the given loads
proc add_clock_buffer {master name input loads x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Macros and blockages
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The nearest point outside every macro and blockage, by a row, and inside
# the core. The halves of the coefficient banks overlap, so a point pushed
# out of one box can land in the next; the exits are searched nearest first.
proc clear_point {x y} {
  global obstacles core row_height
  set margin [ord::microns_to_dbu $row_height]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set open [list [list 0 $x $y]]
  for {set step 0} {$step < 40 && [llength $open]} {incr step} {
    lassign [lindex $open 0] gap px py
    set open [lrange $open 1 end]
    if {[info exists tried($px,$py)]} continue
    set tried($px,$py) 1
    set inside ""
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $px $py]
    }
    lassign $inside x0 y0 x1 y1
    foreach exit [list [list [expr {$x0 - $margin}] $py] [list [expr {$x1 + $margin}] $py] \
                       [list $px [expr {$y0 - $margin}]] [list $px [expr {$y1 + $margin}]]] {
      lassign $exit ex ey
      if {$ex < [$core xMin] || $ex > [$core xMax] || $ey < [$core yMin] || $ey > [$core yMax]} continue
      lappend open [list [expr {abs($ex - $x) + abs($ey - $y)}] $ex $ey]
    }
    set open [lsort -integer -index 0 $open]
  }
  return [list $x $y]
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The builder hangs the clock gates of clk_dec and clk_ring on a tree of
# their own, centred on all such sinks. In r10 the clk_dec gates were fed
# from 0.7 mm east of them, and their registers arrived 0.6 ns after the
# rest. Each gate is moved onto its register tree's root net, from which the
# repeaters reach it, and the builder's buffers left without loads go.
proc tree_buffer {inst} {
  expr {[regexp {^(clkbuf|delaybuf|clock_repeater|clock_leaf)_} [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc is_gate {iterm} {
  expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc live_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A tree buffer left without loads goes with its dummy loads, and so do the
# buffers above it that it leaves without loads.
proc remove_unloaded {inst} {
  while {[tree_buffer $inst] && ![llength [live_loads [output_net $inst]]]} {
    set input [[$inst findITerm A] getNet]
    set out   [output_net $inst]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    set inst NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL"} break
  }
}

# The register tree's root below a multiplexer, or nothing
proc register_root {tree} {
  global clock_mux register_root_pattern
  set nets [list [[[[ord::get_db_block] findInst $clock_mux($tree)] findITerm X] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [live_loads $net] {
      set load [$iterm getInst]
      if {[string match $register_root_pattern [$load getName]]} {
        return $load
      }
      if {[tree_buffer $load] || [regexp {^clock_(root|tap)_} [$load getName]]} {
        lappend nets [output_net $load]
      }
    }
  }
  return ""
}

proc take_gates {net root_net} {
  foreach iterm [live_loads $net] {
    set load [$iterm getInst]
    if {[is_gate $iterm]} {
      $iterm disconnect
      $iterm connect $root_net
      puts "cts: [$load getName] moved to [$root_net getName]"
    } elseif {[tree_buffer $load] && ![string match $::register_root_pattern [$load getName]]} {
      take_gates [output_net $load] $root_net
      remove_unloaded $load
    }
  }
}

# Gates onto register roots
foreach tree {clk_adc clk_dec clk_ring clk_tx} {
  set root [register_root $tree]
  if {$root ne ""} {
    take_gates [[[$block findInst $clock_mux($tree)] findITerm X] getNet] [output_net $root]
  }
}

# --------------------------------------------------------------------------
# Leaves
# --------------------------------------------------------------------------

# The builder hangs some sinks straight on branch nets, whose wires can
# cross the coefficient banks and are then routed round them. A buffer that
# drives only registers is first moved to their centre, as the builder can
# leave it 0.2 mm from all of them. A sink still farther from its branch
# driver than two leaf diameters gets a leaf buffer of its own beside it, at
# the depth of its neighbours' leaves, so that its slew is a leaf's.
set reach  [ord::microns_to_dbu [expr {2 * $cts_cluster_diameter}]]
set leaves 0
set moved  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
  set branch [[$inst findITerm X] getNet]
  set points {}
  foreach iterm [live_loads $branch] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [is_gate $iterm]} {
      set points {}
      break
    }
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign [clear_point $x $y] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
  lassign [$inst getLocation] branch_x branch_y
  foreach iterm [$branch getITerms] {
    set sink   [$iterm getInst]
    set master [$sink getMaster]
    if {![$iterm isInputSignal] || !([$master isSequential] || [$master isBlock]) || [is_gate $iterm]} continue
    lassign [$sink getLocation] x y
    if {abs($x - $branch_x) + abs($y - $branch_y) <= $reach} continue
    incr leaves
    add_clock_buffer [[ord::get_db] findMaster $cts_leaf_buffer] clock_leaf_$leaves $branch [list $iterm] $x $y
    puts "cts: [$sink getName]/[[$iterm getMTerm] getName] on branch $name gets leaf clock_leaf_$leaves"
  }
}
puts "cts: $moved register branch buffers moved to their sinks, $leaves sinks moved off branch nets"

# --------------------------------------------------------------------------
# Divider tap
# --------------------------------------------------------------------------

# The divider and the clk_dec multiplexer's shift input hang on the clk_adc
# root, ahead of the tree, so that clk_dec's tree starts early enough to
# meet its insertion target and its skew to clk_adc.
set root_net [[[$block findInst $clock_mux(clk_adc)] findITerm X] getNet]
set tap_pins [list [[$block findInst $clock_mux(clk_dec)] findITerm A1]]
foreach inst [$block getInsts] {
  if {[string match "$divider_prefix*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend tap_pins [$inst findITerm CLK]
  }
}
if {[llength $tap_pins] != 2} {
  error "cts: expected the divider register and the clk_dec multiplexer on the tap, found [llength $tap_pins] pins"
}
foreach iterm $tap_pins {
  $iterm disconnect
  $iterm connect $root_net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$root_net getName]"
}

# --------------------------------------------------------------------------
# Root placement
# --------------------------------------------------------------------------

# The clk_adc multiplexer sits at its port, so that the outside driver sees
# no long wire. The divider, its buffer and the clk_dec multiplexer sit
# beside the clk_adc register tree's root, where the tap is.
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set adc_port [[$block findBTerm clk_adc] getBBox]
place_at [$block findInst $clock_mux(clk_adc)] [expr {[$core xMin] + [ord::microns_to_dbu [expr {2 * $row_height}]]}] [$adc_port yMin]

set tap_root ""
foreach iterm [$root_net getITerms] {
  if {[string match $register_root_pattern [[$iterm getInst] getName]]} {
    set tap_root [$iterm getInst]
  }
}
if {$tap_root eq ""} {
  error "cts: no register tree root on [$root_net getName]"
}
lassign [$tap_root getLocation] tap_x tap_y
set dec_cells [list [$block findInst $clock_mux(clk_dec)]]
foreach inst [$block getInsts] {
  if {[string match "$divider_prefix*" [$inst getName]] && ![string match *tie* [[$inst getMaster] getName]]} {
    lappend dec_cells $inst
  }
}
foreach inst $dec_cells {
  place_at $inst $tap_x [expr {$tap_y + [ord::microns_to_dbu $row_height]}]
  puts "cts: [$inst getName] placed beside [$tap_root getName]"
}

# --------------------------------------------------------------------------
# Root drivers
# --------------------------------------------------------------------------

# A multiplexer cell cannot drive a root net that spans the tree's root
# buffers and the tap, so a strong buffer beside each one takes its loads.
foreach tree {clk_adc clk_dec clk_ring clk_tx} {
  set mux [$block findInst $clock_mux($tree)]
  lassign [$mux getLocation] x y
  set net [[$mux findITerm X] getNet]
  insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_root_$tree -net_name clock_root_${tree}_mux
  puts "cts: clock_root_$tree drives the loads of [$net getName]"
}

# The root buffer at the clk_adc port drives the trunk to the tap, where a
# second one feeds the register tree, the macro tree and the divider.
set adc_root [[[[$block findInst $clock_mux(clk_adc)] findITerm X] getNet] getITerms]
foreach iterm $adc_root {
  if {[$iterm isInputSignal]} {
    set trunk [[[$iterm getInst] findITerm X] getNet]
  }
}
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$trunk getName]] \
  -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
  -buffer_name clock_tap_clk_adc -net_name clock_tap_clk_adc_net

# The divider's output feeds its own inverter and the next scan cell too;
# those go behind a small buffer, so that the register drives only the
# clock buffer. The netlist is edited directly, because the scan cell's
# escaped name does not pass through a pin pattern.
foreach inst $dec_cells {
  if {[[$inst getMaster] isSequential]} {
    set divider_out [[$inst findITerm Q] getNet]
  }
}
set side_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_side_buffer] clock_divider_side]
set side_net    [odb::dbNet_create $block clock_divider_side_net]
foreach iterm [$divider_out getITerms] {
  if {[$iterm isInputSignal] && ![string match "$divider_prefix*u_buf" [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $side_net
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind the divider side buffer"
  }
}
[$side_buffer findITerm A] connect $divider_out
[$side_buffer findITerm X] connect $side_net
place_at $side_buffer $tap_x $tap_y

# --------------------------------------------------------------------------
# Repeaters
# --------------------------------------------------------------------------

# Where the builder pushed a branch point out of the coefficient banks, its
# net spans up to 0.9 mm, and the ports, the scan clock and the clk_adc trunk
# cross the die to their loads. At the slow corner such a wire gave 0.3 to
# 1.4 ns of slew. Every load farther than the repeater distance from its
# driver is reached through a chain of repeaters at most that far apart,
# which loads close together share.
set hop_limit [ord::microns_to_dbu $cts_repeater_distance]
set repeater  [[ord::get_db] findMaster $cts_repeater_cell]
set repeaters 0

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Far loads are grouped round the farthest one left. Each group gets a
# repeater one hop towards its centre, and the repeater's net is repeated in
# turn. A net with several groups takes shorter first hops, so that its own
# wire stays within one hop.
proc repeat_net {net depth} {
  global hop_limit repeater repeaters clock_fanout
  set source [net_source $net]
  if {$source eq "" || $depth > 12} return
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set where [lrange [$iterm getAvgXY] 1 2]
    set gap   [distance $source $where]
    if {$gap > $hop_limit} {
      lappend far [list $gap $iterm $where]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  set groups {}
  while {[llength $far]} {
    set seed  [lindex $far 0 2]
    set group {}
    set rest  {}
    foreach load $far {
      if {[llength $group] < $clock_fanout && [distance $seed [lindex $load 2]] <= $hop_limit} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    lappend groups $group
    set far $rest
  }

  set nets {}
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2 0}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2 1}]] / double([llength $group])}]
    lassign $source sx sy
    set gap [expr {max(1.0, abs($cx - $sx) + abs($cy - $sy))}]
    set hop [expr {$gap / ceil($gap / $hop_limit)}]
    if {[llength $groups] > 1} {
      set hop [expr {min($hop, $hop_limit / double([llength $groups]))}]
    }
    set share [expr {$hop / $gap}]
    lassign [clear_point [expr {int($sx + $share * ($cx - $sx))}] [expr {int($sy + $share * ($cy - $sy))}]] x y
    incr repeaters
    lappend nets [add_clock_buffer $repeater clock_repeater_$repeaters $net \
                    [lmap load $group {lindex $load 1}] $x $y]
  }
  foreach next $nets {
    repeat_net $next [expr {$depth + 1}]
  }
}

# The clock network from the ports through multiplexers, buffers and clock
# gates, the scan clock's way to the multiplexers included
proc clock_network {} {
  global clock_mux
  set block [ord::get_db_block]
  set nets  {}
  foreach port {clk_adc clk_ring clk_tx scan_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set found {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [is_gate $iterm]
          || ([lsearch -exact [array get clock_mux] [$inst getName]] >= 0 && $pin in {A0 A1})} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# The scan clock's port buffer, of the smallest size, drove 300 um of wire
# to its first repeater (r17: 305 ps of slew at the slow corner). Each
# buffer at a clock port takes the repeaters' size.
foreach port {clk_adc clk_ring clk_tx scan_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [[$inst getMaster] getName] ne [$repeater getName]} {
      puts "cts: [$inst getName] at port $port from [[$inst getMaster] getName] to [$repeater getName]"
      $inst swapMaster $repeater
    }
  }
}

# Repeater chains
set tree_nets [clock_network]
foreach net $tree_nets {
  repeat_net $net 0
}
puts "cts: $repeaters repeaters on [llength $tree_nets] clock nets"

# --------------------------------------------------------------------------
# Fanout and slew
# --------------------------------------------------------------------------

# The trees are built, so their slews and arrivals are timed from here on.
set_propagated_clock [all_clocks]

# Twins of a buffer on its input net, beside it, take its loads in groups
# along the wider side of their spread, so that the loads keep their level
# in the tree.
set twins 0
proc add_twins {inst groups} {
  global twins
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set count [llength $loads]
  set xs    [lmap load $loads {lindex $load 1}]
  set ys    [lmap load $loads {lindex $load 2}]
  set axis  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set size  [expr {($count + $groups - 1) / $groups}]
  lassign [$inst getLocation] x y
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    incr twins
    add_clock_buffer [$inst getMaster] [$inst getName]_twin$twins [[$inst findITerm A] getNet] \
      [lmap load $members {lindex $load 0}] $x $y
  }
}

# The buffer takes its clock from a clock gate
proc driven_by_gate {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A buffer behind a clock gate cannot be twinned, as the gate would drive
# both; its tree buffer loads are made smaller instead.
set small_buffer [[ord::get_db] findMaster $cts_leaf_buffer]
proc relieve {inst groups} {
  global small_buffer
  if {![driven_by_gate $inst]} {
    add_twins $inst $groups
    return
  }
  foreach iterm [live_loads [output_net $inst]] {
    set load [$iterm getInst]
    if {[tree_buffer $load] && [[$load getMaster] getName] ne [$small_buffer getName]} {
      $load swapMaster $small_buffer
    }
  }
}

# Fanout over the kit's limit
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set count [llength [live_loads [output_net $inst]]]
  if {$count > $clock_fanout} {
    relieve $inst [expr {($count + $clock_fanout - 1) / $clock_fanout}]
  }
}

# A tree buffer whose load still sees more than the slew limit at the slow
# corner, on the placement's wires, is relieved, for up to three rounds.
proc repair_slew {} {
  global cts_slew_limit twins
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set slow {}
    foreach net [clock_network] {
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $cts_slew_limit} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && [llength [live_loads $net]] > 1} {
          lappend slow $inst
        }
      }
    }
    puts "cts: [llength $slow] buffers over [expr {$cts_slew_limit * 1000}] ps at their loads"
    if {![llength $slow]} break
    foreach inst $slow {
      relieve $inst 2
    }
  }
}
repair_slew

# --------------------------------------------------------------------------
# Late branches
# --------------------------------------------------------------------------

# Where the H-tree winds round the coefficient banks, whole branches of
# clk_adc arrive 0.3 to 0.5 ns after the rest. A branch here is a tree
# buffer whose sinks, with the buffer itself, span at most the branch span.
# Each branch whose registers' mean arrival is later than the tree's median
# by more than the late margin is fed from the register tree's root instead,
# or from the first buffer behind its clock gate, through its own repeaters.
# The balance stage pads the early branches.
set branch_span [ord::microns_to_dbu $cts_branch_span]

# The sinks below a tree buffer or gate, their box and their clock pins
proc branch_extent {inst} {
  global extent
  set name [$inst getName]
  if {[info exists extent($name)]} {
    return $extent($name)
  }
  lassign [lrange [[lindex [$inst getITerms] 0] getAvgXY] 1 2] x0 y0
  set result [list {} $x0 $y0 $x0 $y0]
  foreach iterm [live_loads [output_net $inst]] {
    set load [$iterm getInst]
    if {[tree_buffer $load] || [is_gate $iterm]} {
      lassign [branch_extent $load] pins a0 b0 a1 b1
    } else {
      lassign [lrange [$iterm getAvgXY] 1 2] a0 b0
      lassign [list $a0 $b0] a1 b1
      set pins {}
      if {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
        set pins [list "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign $result known x0 y0 x1 y1
    set result [list [concat $known $pins] [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                  [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  set extent($name) $result
  return $result
}

# Branches below a net
proc branches_below {net} {
  global branch_span
  set found {}
  foreach iterm [live_loads $net] {
    set load [$iterm getInst]
    if {![tree_buffer $load]} continue
    lassign [branch_extent $load] pins x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 <= $branch_span} {
      lappend found $iterm
    } else {
      lappend found {*}[branches_below [output_net $load]]
    }
  }
  return $found
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The branches are judged in rounds, because moves slow the feeds. The
# names of the feeds that took branches are returned.
proc feed_late_branches {rounds} {
  global block extent cts_late_margin
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    foreach tree {clk_adc clk_dec clk_ring clk_tx} {
      set root [register_root $tree]
      if {$root eq ""} continue
      array unset extent
      set root_net [output_net $root]
      set sinks    [lindex [branch_extent $root] 0]
      set times    [lsort -real [lmap pin $sinks {get_property [get_pins $pin] arrival_max_rise}]]
      set median   [lindex $times [expr {[llength $times] / 2}]]
      set feeds    [list $root_net]
      foreach iterm [live_loads $root_net] {
        if {[is_gate $iterm]} {
          set gated [live_loads [output_net [$iterm getInst]]]
          if {[llength $gated] == 1 && [tree_buffer [[lindex $gated 0] getInst]]} {
            lappend feeds [output_net [[lindex $gated 0] getInst]]
          }
        }
      }
      set moved 0
      foreach feed $feeds {
        set late {}
        foreach iterm [branches_below $feed] {
          set below [lindex [branch_extent [$iterm getInst]] 0]
          if {[llength $below] && [$iterm getNet] ne $feed && [mean_of $below] > $median + $cts_late_margin} {
            lappend late $iterm
          }
        }
        foreach iterm $late {
          set parent [[$iterm getNet] getName]
          $iterm disconnect
          $iterm connect $feed
          foreach driver [[$block findNet $parent] getITerms] {
            if {[$driver isOutputSignal]} {
              remove_unloaded [$driver getInst]
            }
          }
        }
        repeat_net $feed 0
        incr moved [llength $late]
        if {[llength $late]} {
          lappend changed [$feed getName]
        }
      }
      puts "cts: $tree median arrival [format %.3f $median] ns, $moved late branches fed from its root or gates"
    }
  }
  return [lsort -unique $changed]
}

feed_late_branches 2
puts "cts: $repeaters repeaters, $twins twins"

# --------------------------------------------------------------------------
# Wires round the banks
# --------------------------------------------------------------------------

# The macros block Metal1 to Metal4, and Metal5, the only layer above them
# that clock wires may use, runs east-west, so a clock wire whose
# north-south run falls on a macro (in practice a coefficient bank, as the
# delay-line SRAMs sit at the die's edges) goes round its nearer side. In
# r17 five such nets, read at 57 to 77 ps of slew on the placement's
# estimate, were extracted at 193 to 219 ps (slow corner). Each detour gets
# repeaters spaced evenly along its way round the side.

# The extra length of the detour between two points and the x of the side
# it takes, or 0 and nothing where the wire can run straight
proc detour {a b} {
  global obstacles row_height
  lassign $a ax ay
  lassign $b bx by
  set margin [ord::microns_to_dbu $row_height]
  set extra  0
  set side   {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$ax <= $x0 || $ax >= $x1 || $bx <= $x0 || $bx >= $x1} continue
    if {min($ay, $by) >= $y0 || max($ay, $by) <= $y1} continue
    set west [expr {$ax + $bx - 2 * ($x0 - $margin) - abs($ax - $bx)}]
    set east [expr {2 * ($x1 + $margin) - $ax - $bx - abs($ax - $bx)}]
    set here [expr {min($west, $east)}]
    if {$here > $extra} {
      set extra $here
      set side  [expr {$west <= $east ? $x0 - $margin : $x1 + $margin}]
    }
  }
  return [list $extra $side]
}

# The point at a length along a path of corner points
proc walk {path length} {
  set left $length
  for {set leg 0} {$leg < [llength $path] - 1} {incr leg} {
    lassign [lindex $path $leg] x0 y0
    lassign [lindex $path [expr {$leg + 1}]] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $span} {
      set share [expr {$span > 0 ? $left / double($span) : 0.0}]
      return [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
    }
    set left [expr {$left - $span}]
  }
  return [lindex $path end]
}

set detours 0

proc add_detours {nets} {
  global clock_fanout hop_limit repeater repeaters detours
  foreach net $nets {
    set way_source [net_source $net]
    if {$way_source eq ""} continue
    array unset round_side
    foreach iterm [live_loads $net] {
      set way_where [lrange [$iterm getAvgXY] 1 2]
      lassign [detour $way_source $way_where] way_extra way_side
      if {$way_extra > 0} {
        lappend round_side($way_side) [list $iterm {*}$way_where]
      }
    }
    foreach way_side [array names round_side] {
      set way_loads [lrange $round_side($way_side) 0 [expr {$clock_fanout - 1}]]
      set way_cx [expr {[tcl::mathop::+ {*}[lmap way_entry $way_loads {lindex $way_entry 1}]] / double([llength $way_loads])}]
      set way_cy [expr {[tcl::mathop::+ {*}[lmap way_entry $way_loads {lindex $way_entry 2}]] / double([llength $way_loads])}]
      lassign $way_source way_sx way_sy
      set way_path   [list $way_source [list $way_side $way_sy] [list $way_side $way_cy] [list $way_cx $way_cy]]
      set way_length [expr {abs($way_side - $way_sx) + abs($way_cy - $way_sy) + abs($way_cx - $way_side)}]
      set way_hops   [expr {max(2, int(ceil($way_length / double($hop_limit))))}]
      set way_input  $net
      set way_pins   [lmap way_entry $way_loads {lindex $way_entry 0}]
      for {set way_hop 1} {$way_hop < $way_hops} {incr way_hop} {
        lassign [clear_point {*}[walk $way_path [expr {$way_hop * $way_length / double($way_hops)}]]] way_x way_y
        incr repeaters
        incr detours
        set way_next [add_clock_buffer $repeater clock_repeater_$repeaters $way_input $way_pins $way_x $way_y]
        puts "cts: clock_repeater_$repeaters on [$net getName] round a macro's side, [llength $way_pins] loads"
        set way_input $way_next
      }
    }
  }
}

add_detours [clock_network]
puts "cts: $detours repeaters on wires round the macros"

# --------------------------------------------------------------------------
# Repeater chains
# --------------------------------------------------------------------------

# A feed moved in the rounds above, or a wire taken round a macro, can
# leave a repeater whose one load is within a hop of the repeater's own
# driver, on a straight way; it then adds a stage and no reach. In r17 the
# u_dc_loop gates sat behind two such repeaters 65 and 69 um apart, and
# their registers ended 0.6 ns after the earliest clk_dec register. Each
# such repeater goes, its load taking its input net.
proc collapse_chains {} {
  global hop_limit
  set block     [ord::get_db_block]
  set collapsed 0
  set changed   1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clock_repeater_* [$inst getName]]} continue
      set out   [output_net $inst]
      set loads [live_loads $out]
      if {[llength $loads] != 1} continue
      set load   [lindex $loads 0]
      set input  [[$inst findITerm A] getNet]
      set source [net_source $input]
      if {$source eq ""} continue
      set where [lrange [$load getAvgXY] 1 2]
      if {[distance $source $where] > $hop_limit || [lindex [detour $source $where] 0] > 0} continue
      $load disconnect
      $load connect $input
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr collapsed
      set changed 1
      break
    }
  }
  return $collapsed
}
puts "cts: [collapse_chains] repeaters in chains taken out"

# --------------------------------------------------------------------------
# Branches behind detours
# --------------------------------------------------------------------------

# A detour adds up to three repeaters to a branch after the branches were
# judged. In r35 one clk_dec branch arrived 0.36 ns after the tree's mean
# behind three such repeaters, and it alone set the shift spread and the
# crossing pair over 0.6 ns. The branches are judged once more, and the
# feeds that take a branch here get their own detours.
set known {}
foreach net [clock_network] {
  dict set known [$net getName] 1
}
set changed [feed_late_branches 1]
set fresh {}
foreach net [clock_network] {
  if {![dict exists $known [$net getName]] || [$net getName] in $changed} {
    lappend fresh $net
  }
}
add_detours $fresh
puts "cts: [llength $changed] feeds took late branches after the detours, $detours detour repeaters in all"
puts "cts: [collapse_chains] repeaters in chains taken out"
global_connect

# Tree buffers keep their place; only the moved cells' neighbours shift.
# Legalizing moves the new buffers, so the slew is repaired once more.
detailed_placement
repair_slew
detailed_placement
check_placement -verbose

write_db $build_dir/cts_tree.odb
