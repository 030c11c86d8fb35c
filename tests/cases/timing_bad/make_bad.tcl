# ==========================================================================
# make_bad.tcl  Layouts that the hold and clock reports must fail
# ==========================================================================

source flow/kit.tcl

set kind     $::env(BAD_KIND)
set database $::env(BAD_DATABASE)
set layout   $::env(BAD_LAYOUT)

read_db $database
read_kit_libs slow
read_sdc sdc/ddc_func.sdc
set block [ord::get_db_block]

switch $kind {

  hold {
    # Every hold buffer goes, its input and output nets joined again.
    set buffers {}
    foreach inst [$block getInsts] {
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend buffers [get_cells [$inst getName]]
      }
    }
    if {![llength $buffers]} {
      error "make_bad: $database has no hold buffers to remove"
    }

    # The endpoints that the buffers served, for the test to find among the failures
    set channel [open [file rootname $layout].endpoints w]
    foreach buffer $buffers {
      set output [get_pins -of_objects $buffer -filter "direction == output"]
      foreach end [get_fanout -from $output -endpoints_only -flat] {
        puts $channel [get_full_name $end]
      }
    }
    close $channel

    # remove_buffers takes the names as separate words. Given none that it
    # finds, it removes every buffer, so the instance count is checked.
    set before [llength [$block getInsts]]
    remove_buffers {*}[lmap buffer $buffers {get_full_name $buffer}]
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $buffers]} {
      error "make_bad: $removed instances removed for [llength $buffers] hold buffers"
    }
    puts "make_bad: removed [llength $buffers] hold buffers"
  }

  skew {
    # Four delay cells in front of one clk_adc register's clock pin make it
    # about 2 ns later than the rest of its tree.
    set names [lsort [lmap cell [all_registers -clock clk_adc -cells] {get_full_name $cell}]]
    set names [lmap name $names {expr {[regexp {^u_clk_div2\.|u_mem$} $name] ? [continue] : $name}}]
    set register [lindex $names 0]
    set clock_pin [get_pins -of_objects [get_cells $register] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} {
      error "make_bad: $register has no single CLK pin"
    }
    # The database escapes the brackets that the timer's names carry bare.
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
    }
    if {$inst eq "NULL"} {
      error "make_bad: $register is not in the database"
    }
    set origin [$inst getLocation]
    set location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]]
    for {set stage 0} {$stage < 4} {incr stage} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin -location $location \
        -buffer_name skew_delay_$stage -net_name skew_delay_net_$stage
    }
    set channel [open [file rootname $layout].register w]
    puts $channel $register
    close $channel
    puts "make_bad: four delay cells before $register/CLK"
  }

  slew {
    # The clock leaf buffer with the widest spread of register sinks becomes
    # the weakest buffer of the library, so those sinks see a slow clock edge.
    # The SRAM leaves are passed over.
    set leaf   ""
    set fanout 0
    set widest 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_* [$inst getName]]} continue
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set sinks  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "is_register_clock == 1"]
      if {[llength [lsearch -all -glob [lmap pin $sinks {get_property [get_cells -of_objects $pin] ref_name}] RM_IHPSG13_*]]} continue
      set net    [[$inst findITerm X] getNet]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
      }
      if {![llength $xs]} continue
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $sinks] && $span > $widest} {
        set leaf   [$inst getName]
        set fanout [llength $sinks]
        set widest $span
      }
    }
    if {$leaf eq ""} {
      error "make_bad: $database has no clock leaf buffer"
    }
    set weakest [[ord::get_db] findMaster sg13g2_buf_1]
    if {![[$block findInst $leaf] swapMaster $weakest]} {
      error "make_bad: $leaf can't take sg13g2_buf_1"
    }

    set output  [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
    set channel [open [file rootname $layout].sinks w]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "is_register_clock == 1"] {
      puts $channel [get_full_name $pin]
    }
    close $channel
    puts "make_bad: $leaf, driving $fanout register clock pins over [ord::dbu_to_microns $widest] um, is now sg13g2_buf_1"
  }

  default {
    error "make_bad: unknown BAD_KIND '$kind', hold, skew or slew"
  }
}

write_db $layout
