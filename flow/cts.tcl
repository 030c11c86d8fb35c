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
# Leaves
# --------------------------------------------------------------------------

# The builder hangs some sinks straight on branch nets, whose wires can
# cross the coefficient banks and are then routed round them. A sink farther
# from its branch driver than two leaf diameters gets a leaf buffer of its
# own beside it, at the depth of its neighbours' leaves, so that its slew is
# a leaf's.
set block  [ord::get_db_block]
set reach  [ord::microns_to_dbu [expr {2 * $cts_cluster_diameter}]]
set leaves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
  set branch [[$inst findITerm X] getNet]
  lassign [$inst getLocation] branch_x branch_y
  foreach iterm [$branch getITerms] {
    set sink   [$iterm getInst]
    set master [$sink getMaster]
    if {![$iterm isInputSignal] || !([$master isSequential] || [$master isBlock])} continue
    lassign [$sink getLocation] x y
    if {abs($x - $branch_x) + abs($y - $branch_y) <= $reach} continue
    incr leaves
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_leaf_buffer] clock_leaf_$leaves]
    set net    [odb::dbNet_create $block clock_leaf_${leaves}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$sink getName]/[[$iterm getMTerm] getName] on branch $name gets leaf clock_leaf_$leaves"
  }
}
puts "cts: $leaves sinks moved off branch nets"

# --------------------------------------------------------------------------
# Divider tap
# --------------------------------------------------------------------------

# The divider and the clk_dec multiplexer's shift input hang on the clk_adc
# root, ahead of the tree, so that clk_dec's tree starts early enough to
# meet its insertion target and its skew to clk_adc.
set block    [ord::get_db_block]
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

set core     [$block getCoreArea]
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
global_connect

# Tree buffers keep their place; only the moved cells' neighbours shift.
detailed_placement
check_placement -verbose

write_db $build_dir/cts_tree.odb
