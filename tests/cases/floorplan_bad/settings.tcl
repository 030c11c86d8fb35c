# ==========================================================================
# settings.tcl  Flow settings with hop_strobe east, made by produce.sh
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set top          ddc
set build_dir    [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir   $build_dir/reports
set sdc_func     sdc/ddc_func.sdc
set thread_count 12

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The clk_adc period less its uncertainty, a register's clock to output and
# setup, the derate and the wires that the mapper does not see
set abc_delay_ps 4500

# Scan flip-flops are placed by the flow, never by the mapper.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}

# Kit cells that the RTL instantiates and that no step may remove
set kept_cells {u_clk_div2.u_buf}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Outline frozen at RTL freeze, so that a later netlist cannot move it. It
# gave 52% starting utilization at 1.5:1, which the floorplan check holds.
set die_width    2205.72
set die_height   1477.98
set core_margin  11.34
set utilization  0.52
set aspect_ratio 1.5
set site_width   0.48
set row_height   3.78

set macro_halo     20.0
set corridor_width 50.0

# Delay lines along the north and south edges, pins towards the middle
set macro_row(north) {u_chfilt.u_dline_i0.u_mem u_chfilt.u_dline_i1.u_mem u_chfilt.u_dline_i2.u_mem}
set macro_row(south) {u_chfilt.u_dline_q0.u_mem u_chfilt.u_dline_q1.u_mem u_chfilt.u_dline_q2.u_mem}

# Coefficient banks back to back at mid-height, bank 0 above
set coef_bank(upper) u_chfilt.u_coef_bank0.u_mem
set coef_bank(lower) u_chfilt.u_coef_bank1.u_mem

set orientation(north) R0
set orientation(south) MX
set orientation(upper) MX
set orientation(lower) R0

# The TX stages sit in the corridor around mid-height
set tx_clock clk_tx

# Pin sides
set pins(west)  {clk_adc adc_rst_n adc_data[*]}
set pins(east)  {bb_clk hop_strobe bb_i[*] bb_q[*] bb_valid clk_ring ring_rst_n ring_in_valid ring_in_data[*]
                 ring_out_valid ring_out_data[*]}
set pins(north) {clk_tx tx_rst_n tx_in[*]}
set pins(south) {tx_out[*] scan_clk scan_mode scan_en scan_in[*] scan_out[*]}

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# The modulator pins span this share of the west edge around mid-height, and
# the north and south pins this length west of the macro rows' halo.
set west_pin_span 0.4
set edge_pin_span 300.0

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set signal_layers {Metal2 Metal5}
set clock_layers  {Metal2 Metal5}
set supply_layer  TopMetal1

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width             0.44
set strap_width(Metal5)    2.2
set strap_pitch(Metal5)    75.6
set strap_width(TopMetal1) 2.2
set strap_pitch(TopMetal1) 75.6
set macro_strap_width      2.2
set macro_strap_pitch      20.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density 0.62

# Buffer at each coefficient-bank pin, outside the halo
set bank_pin_buffer sg13g2_buf_4

# Global-route capacity taken off each layer for the congestion report
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 50
set cts_buffer_distance  200
set cts_leaf_buffer      sg13g2_buf_8

# Clock wires longer than the repeater distance are cut
set cts_repeater_cell     sg13g2_buf_16
set cts_repeater_distance 350

# A branch whose sinks span at most the branch span is fed from its tree's
# root when its registers arrive later than the median by the late margin.
set cts_branch_span       400
set cts_late_margin       0.15

# Clock slew is repaired above this at the slow corner, which leaves a
# margin to the kit's 0.15 ns bar at the typical corner.
set cts_slew_limit        0.13

# The macro branches get this share of the delay that would match them to
# the registers, so that the SRAM clock pins arrive about 0.3 ns early.
set cts_macro_balance 0.8

# Root multiplexers; the divider hangs on the clk_adc root
set clock_mux(clk_adc)  u_clk_adc_mux.u_mux
set clock_mux(clk_dec)  u_clk_dec_mux.u_mux
set clock_mux(clk_ring) u_clk_ring_mux.u_mux
set clock_mux(clk_tx)   u_clk_tx_mux.u_mux
set divider_prefix      u_clk_div2.

# The tree builder's name for the first buffer of a register tree
set register_root_pattern clkbuf_regs_*

# Insertion targets at the slow corner, from each clock's port; clk_dec
# counts from the clk_adc port. clk_adc is padded behind the divider tap, on
# its register tree alone, so that clk_dec and the SRAM clock pins come
# earlier.
set insertion_target(clk_adc)  2.7
set insertion_target(clk_dec)  3.0
set insertion_target(clk_ring) 2.7
set insertion_target(clk_tx)   2.7

# Lead of the SRAM clock pins over the clk_adc registers' mean arrival. The
# registers spread over about 0.45 ns and the SRAM pins over 0.25 ns, so a
# lead of 0.2 ns keeps the domain within its 0.6 ns skew.
set macro_lead 0.2

set divider_side_buffer sg13g2_buf_2

# Delay cells for the pads, coarse to fine, with their delay at the slow
# corner as first guess, and the gap left. A load heavier than the pad
# driver's input is driven by the pad driver, and a pad that moves its
# sinks by less than the pad effect is taken out again.
set pad_cells     {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_2 0.30 sg13g2_buf_4 0.10}
set pad_tolerance 0.05
set pad_driver    sg13g2_buf_4
set pad_effect    0.01

# Branches of a register tree, padded one by one, spread over at most this
set branch_spread 0.12

# Hold repair margin at both corners
set hold_margin 0.03

# Largest fanout of a clock buffer, the kit's limit
set clock_fanout 8

# Delay cell for bb_clk's hold in shift
set bb_clock_pad sg13g2_dlygate4sd1_1

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set antenna_diode      sg13g2_antennanp
set antenna_margin     10
set antenna_rounds     3
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_iterations  64

# Setup is repaired on the global routes to this margin, which covers the
# fitted estimate's mean optimism on setup paths (0.065 ns)
set route_setup_margin 0.1

# ECO rounds of extraction, repair and routing before the loop gives up
set eco_rounds 3

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains by clock tree, in the order of scan_in and scan_out
set scan_chains {clk_adc clk_adc clk_adc clk_adc clk_adc clk_dec clk_ring clk_tx}

# Clock roots: a port, or the divider buffer for clk_dec
set clock_root(clk_adc)  clk_adc
set clock_root(clk_ring) clk_ring
set clock_root(clk_tx)   clk_tx
set clock_root(clk_dec)  u_clk_div2.u_buf

# Non-scan flip-flop and its scan twin
set scan_twin(sg13g2_dfrbp_1)   sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2)   sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1)  sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2)  sg13g2_sdfrbpq_2
