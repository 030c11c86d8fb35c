=====================================
Rainbowfish-DDC integration notes
=====================================

``ddc`` is a flat hard block of 2,205.72 x 1,477.98 um in IHP SG13G2, placed
twice on the chip, in the main and in the diversity receive path. The two
copies are identical and share no signal. Each has its own clocks, resets,
supply pins and scan chains, and each is one node of the chip's configuration
ring, reached by its hop count (Rainbowfish-DDC interface specification,
section 2.2). The block has no hierarchy, so its timing at its own level is
its flat timing.

The figures below were measured on run r10, the layout of flow commit
2c69d1d, by the sign-off run and by the project's scripts. Figures that
change with the layout (pin positions, drop, insertion delays and slacks)
are held in tables that name the run, so that they can be renewed after the
next full run.

1 Placement
===========

1.1 Outline
-----------

The outline and layer use of run r10 are listed below.

======================  ============================================
Item                    Value
======================  ============================================
Die                     2,205.72 x 1,477.98 um (3.26 mm2)
Core                    11.52, 11.34 to 2,194.08, 1,466.64 um
Signal and clock wires  Metal2 to Metal5
Supply straps and pins  TopMetal1, north-south
TopMetal2               not used, left to the chip
Power                   183.5 mW per copy, typical corner, workload run
======================  ============================================

The abstract blocks Metal1 to Metal5 over the whole block and carries the
supply pins on TopMetal1, so the chip reaches the signal pins from the
block's edge only and crosses the block on TopMetal2 only.

1.2 Orientation
---------------

The block's supply pins are TopMetal1 straps running north-south, and the
block is fed only where the chip's TopMetal2 straps cross them (section 3).
A quarter turn (R90, R270, MXR90, MYR90) would lay the TopMetal1 straps
parallel to the chip's TopMetal2 straps, with no crossing to feed the block,
so it is not allowed. Both copies must keep their TopMetal1 straps
perpendicular to the chip's TopMetal2 straps.

The four orientations that keep the straps north-south differ only in the
edges that face the chip's neighbours. The edge taken by each side of the
block in each of them is listed below.

===========  ====================  ===================  ===================  =========================
Orientation  Modulator, west pins  Baseband and ring    clk_tx and tx_in     tx_out and the scan pins
===========  ====================  ===================  ===================  =========================
R0           west                  east                 north                south
MX           west                  east                 south                north
MY           east                  west                 north                south
R180         east                  west                 south                north
===========  ====================  ===================  ===================  =========================

A mirror reverses the order of the pins along the edges that keep their
side (the west and east edges in MX, the north and south edges in MY), and
R180 reverses it on every edge. The chip's floorplan chooses the orientation
of each copy from this table.

1.3 Hand-off views
------------------

The hand-off views are built by ``make views`` from the final database and
must come from the same layout as the figures here. They are listed below.

=============  ===========================================  ==========================================================
View           Files                                        Note
=============  ===========================================  ==========================================================
Layout         ddc.gds                                      the signed-off stream, macros referenced by name
Abstract       ddc.lef                                      obstructions on Metal1 to Metal5, supply pins on TopMetal1
Netlists       ddc.v, ddc_pg.v                              routed netlist without and with supply pins
Parasitics     ddc_slow.spef, ddc_typ.spef, ddc_fast.spef   one extraction per corner
Timing models  ddc_slow.lib, ddc_typ.lib, ddc_fast.lib      one session per corner, an arc for every port
Constraints    ddc_func.sdc, ddc_shift.sdc                  the two modes, with the budgets resolved to numbers
Hold table     hold_table.txt                               worst hold and hold buffers by class, corner and mode
=============  ===========================================  ==========================================================

The kit's extraction rules hold one process corner, so the slow and fast
SPEF files scale its capacitance by 1.12 and 0.88, the ratio that the
sign-off extraction of the same layout shows. Each timing model is written
in a session of its own with only its corner loaded, so that the fast model
carries the fast clock-to-output delays. The bb_i, bb_q and bb_valid arcs
are related to bb_clk, and bb_clk has an arc from clk_adc, which the model
writer leaves out because clk_dec is defined on an inner pin; these arcs are
measured in the same session at the SDC's 20 fF load and added to the
model. The stand-alone SDCs need ``set ddc_corner`` (slow, typ or fast)
before they are read, because the clock latencies that they carry differ by
corner.

Each view is read back by ``make views``. OpenSTA reads the netlist, SPEF
and SDC together and must give the block-level worst slacks within 1 ps,
the models must time the bb interface within 5 ps of the flat result, and
the LEF and GDS are checked for size, pins, layers and the absence of
TopMetal2. ``make test-views-bad`` shows each of these checks failing on a
bad input.

2 Pins
======

Signal pins are 0.2 um wide and reach 0.72 um into the block, on Metal3 on
the west and east edges and on Metal2 on the north and south edges. Positions
are pin centres in um along the edge (y on the west and east edges, x on the
north and south edges) in the R0 frame. "Rising" order means that the
position rises with the bit index, and "mixed" that the bits are not in index
order along the edge.

The pin groups of run r10 are listed below. The table was generated by
``scripts/pin_table.tcl`` (``make pin-table``) from the routed database of
the run. The script fails when a group lies on an edge or a layer other than
the flow settings give, or when a port belongs to no group.

==============  ====  =====  ======  =======  =======  ================  =======  =================  =======  ======
Group           Pins  Edge   Layer   From     To       First bit         At       Last bit           At       Order
==============  ====  =====  ======  =======  =======  ================  =======  =================  =======  ======
clk_adc         1     west   Metal3  961.38   961.38   clk_adc           961.38   clk_adc            961.38
adc_rst_n       1     west   Metal3  1027.74  1027.74  adc_rst_n         1027.74  adc_rst_n          1027.74
adc_data        64    west   Metal3  979.86   1034.46  adc_data[0]       979.86   adc_data[63]       1002.54  mixed
hop_strobe      1     west   Metal3  1007.58  1007.58  hop_strobe        1007.58  hop_strobe         1007.58
bb_clk          1     east   Metal3  672.42   672.42   bb_clk            672.42   bb_clk             672.42
bb_i            16    east   Metal3  1121.82  1220.94  bb_i[0]           1220.94  bb_i[15]           1121.82  mixed
bb_q            16    east   Metal3  1115.94  1220.10  bb_q[0]           1220.10  bb_q[15]           1119.30  mixed
bb_valid        1     east   Metal3  1126.86  1126.86  bb_valid          1126.86  bb_valid           1126.86
clk_ring        1     east   Metal3  959.70   959.70   clk_ring          959.70   clk_ring           959.70
ring_rst_n      1     east   Metal3  1120.98  1120.98  ring_rst_n        1120.98  ring_rst_n         1120.98
ring_in_valid   1     east   Metal3  1108.38  1108.38  ring_in_valid     1108.38  ring_in_valid      1108.38
ring_in_data    32    east   Metal3  978.18   1107.54  ring_in_data[0]   1009.26  ring_in_data[31]   1107.54  mixed
ring_out_valid  1     east   Metal3  1116.78  1116.78  ring_out_valid    1116.78  ring_out_valid     1116.78
ring_out_data   32    east   Metal3  989.10   1117.62  ring_out_data[0]  1084.86  ring_out_data[31]  1114.26  mixed
clk_tx          1     north  Metal2  832.80   832.80   clk_tx            832.80   clk_tx             832.80
tx_rst_n        1     north  Metal2  791.52   791.52   tx_rst_n          791.52   tx_rst_n           791.52
tx_in           97    north  Metal2  738.72   831.84   tx_in[0]          738.72   tx_in[96]          814.56   mixed
tx_out          97    south  Metal2  738.72   830.88   tx_out[0]         738.72   tx_out[96]         799.20   mixed
scan_clk        1     south  Metal2  832.80   832.80   scan_clk          832.80   scan_clk           832.80
scan_mode       1     south  Metal2  831.84   831.84   scan_mode         831.84   scan_mode          831.84
scan_en         1     south  Metal2  541.92   541.92   scan_en           541.92   scan_en            541.92
scan_in         8     south  Metal2  542.88   549.60   scan_in[0]        542.88   scan_in[7]         549.60   rising
scan_out        8     south  Metal2  534.24   540.96   scan_out[0]       540.96   scan_out[7]        537.12   mixed
==============  ====  =====  ======  =======  =======  ================  =======  =================  =======  ======

Every bus except scan_in is in the pin placer's order rather than in bit
order, so the chip's router takes each bit where the abstract puts it. Note
that bb_clk lies 444 to 549 um south of the bb_i and bb_q pins. The bb
interface is budgeted at the pins (section 4.3), so any difference between
the chip's wires from bb_clk and from the data pins to the baseband receiver
comes out of the chip's share.

3 Supply
========

3.1 Supply pins
---------------

The supply pins are the TopMetal1 straps of the block's grid. Below them,
Metal5 straps run east-west at the same width and pitch, Metal1 rails feed
the rows, and VDDARRAY of the SRAMs joins VDD (Rainbowfish-DDC
specification, section 8). The straps of run r10 are listed below, from the
same script as the pin table.

===  ======  =========  =====  =======  =======  =====  ================
Net  Straps  Layer      Width  First x  Last x   Pitch  y extent
===  ======  =========  =====  =======  =======  =====  ================
VSS  29      TopMetal1  2.20   49.32    2166.12  75.60  10.71 to 1466.86
VDD  28      TopMetal1  2.20   87.12    2128.32  75.60  11.12 to 1467.27
===  ======  =========  =====  =======  =======  =====  ================

VDD and VSS straps alternate every 37.8 um across the full core height.

3.2 Feed from the chip
----------------------

The static drop is analysed with the block fed only where a TopMetal2 strap
of the chip crosses a TopMetal1 strap of the same net. The chip's straps are
assumed to run east-west across the block, each net every 100 um, with VDD
at every multiple of 100 um in y from 100 to 1,400 um and VSS halfway
between, from 50 to 1,450 um, in the R0 frame. In run r10 that gives 392 VDD
and 435 VSS feed points, which ``make power-sources`` writes from the layout
(scripts/power_sources.tcl). The chip must feed each net at least that
densely. Another offset of the chip's straps against the block gives other
feed points, which have not been analysed.

3.3 Drop
--------

The specification allows a static drop of 3% per rail (Rainbowfish-DDC
specification, section 10). The block's own drop in run r10, at 1.2 V with
the workload run's power at the typical corner and ideal sources at the feed
points, is listed below.

=====  ==========  ==============  =================  ===========  ================
Rail   Worst drop  Share of 1.2 V  Place (um)         Budget       Left to the chip
=====  ==========  ==============  =================  ===========  ================
VDD    4.55 mV     0.38%           832.29, 1,466.47   36 mV (3%)   31.45 mV (2.62%)
VSS    4.86 mV     0.40%           832.29, 1,463.07   36 mV (3%)   31.14 mV (2.60%)
=====  ==========  ==============  =================  ===========  ================

The drop of the chip's grid down to the feed points adds to these figures,
so the chip may spend at most the last column on its own grid if the budget
is to hold at the block's cells. Both worst points lie at the north edge,
beyond the last crossing of their net (y = 1,400 um for VDD, 1,450 um for
VSS).

4 Clocks
========

4.1 Insertion delay in function
-------------------------------

The chip balances its clock trees against the block's insertion delay,
which is the mean arrival at the block's registers from the clock's port.
The port budgets of section 5 count from that mean arrival, so a chip
register that exchanges data with the block must be clocked at the block's
port time plus the insertion delay. The insertion delays of run r10, with
their targets at the slow corner (Rainbowfish-DDC specification, section
4.1), are listed below in ns.

===============  =============  ======  =====  =====  =====  ===============
Clock            From port      Target  Slow   Typ    Fast   Spread, slow
===============  =============  ======  =====  =====  =====  ===============
clk_adc          clk_adc        2.7     2.606  1.682  1.167  2.439 to 2.816
clk_dec          clk_adc        3.0     2.869  1.850  1.276  2.748 to 3.235
clk_tx           clk_tx         2.7     2.717  1.700  1.131  2.705 to 2.730
clk_ring         clk_ring       2.7     2.598  1.625  1.084  2.565 to 2.760
SRAM clock pins  clk_adc                2.361  1.526  1.062  2.228 to 2.411
===============  =============  ======  =====  =====  =====  ===============

Every tree meets its target within 10% at the slow corner. The SRAM clock
pins come about 0.25 ns ahead of the clk_adc registers on purpose. The
registers at the ports lie within 0.06 ns (clk_adc), 0.37 ns (clk_dec),
0.16 ns (clk_ring) and 0.01 ns (clk_tx) of their clock's mean at the slow
corner, by sign-off's port skew check.

4.2 Insertion delay in shift
----------------------------

In shift every tree is driven from scan_clk through its root multiplexer,
so scan_clk is the only clock port in use. Its insertion delay in run r10,
by the tree that it reaches, is listed below in ns.

====================  ===============  ===============  ===============
Registers             Slow             Typ              Fast
====================  ===============  ===============  ===============
clk_adc tree          3.921            2.533            1.764
clk_dec tree          4.017            2.595            1.808
clk_tx tree           3.994            2.526            1.720
clk_ring tree         3.924            2.493            1.706
All, mean             3.933            2.536            1.763
All, spread           3.754 to 4.383   2.420 to 2.832   1.682 to 1.971
====================  ===============  ===============  ===============

The spread at the slow corner (0.629 ns) exceeds the 0.6 ns skew limit of
the specification (Rainbowfish-DDC specification, section 10), and is listed
among the weaknesses in section 9. The registers at the scan ports lie
within 0.451 ns of the mean.

4.3 Forwarded bb_clk
--------------------

bb_clk is clk_dec, taken from an upper level of the clk_dec tree through
five delay cells and an output buffer. The bb_i, bb_q and bb_valid budget
counts from bb_clk at its pin, 5.6 ns of setup before the next edge and
0 ns of hold. The arrival of bb_clk at its pin in run r10, counted from the
clk_adc port, and the output timing that it gives are listed below in ns.

======  =============  ===========  ==========  ====================
Corner  bb_clk at pin  Setup slack  Hold slack  Outputs change after
======  =============  ===========  ==========  ====================
Slow    3.392          4.222        2.210       2.26 to 3.84
Typ     2.157          5.727        1.378       1.43 to 2.33
Fast    1.465          6.520        0.920       0.97 to 1.54
======  =============  ===========  ==========  ====================

The last column is the window after the rising edge of bb_clk at its pin in
which the outputs may change, as the constraints see it. It runs from the
hold slack plus the 0.05 ns hold uncertainty to 14.084 - 0.423 - 5.6 ns less
the setup slack. In shift, bb_clk carries scan_clk and is timed as a held
output (section 5), with at least 5.926 ns of setup and 0.171 ns of hold
slack.

5 Port budgets
==============

The chip's side of every interface is budgeted in the block's constraints.
Inputs and outputs count from the clock at the block's registers (section
4.1), except the bb outputs, which count from bb_clk at its pin. The budgets
are listed below in ns.

==============================  =====  =================  ===========================  ===========================
Ports                           Mode   Clock              Input delay, max and min     Output delay, max and min
==============================  =====  =================  ===========================  ===========================
adc_data, hop_strobe            func   clk_adc            3.2, 0.3
tx_in                           func   clk_tx             4.0, 0.0
tx_out                          func   clk_tx                                          4.0, 0.0
bb_i, bb_q, bb_valid            func   bb_clk at its pin                               5.6, 0.0
ring_in_valid, ring_in_data     func   clk_ring           20.0, 0.0
ring_out_valid, ring_out_data   func   clk_ring                                        20.0, 0.0
scan_in, scan_out               func   chain's clock      30% of its period, 0.0       30% of its period, 0.0
scan_in, scan_out               shift  scan_clk           12.0, 0.0                    12.0, 0.0
Every other port                shift  scan_clk           12.0, 0.0                    12.0, 0.0
==============================  =====  =================  ===========================  ===========================

Every port is driven by an sg13g2_buf_4 and loaded with 20 fF in the
constraints. The clocks carry a setup uncertainty of 3% of their period and
a hold uncertainty of 50 ps, and cells and wires a derate of 5% either way.
scan_mode and scan_en are constants in each mode and are not timed, so the
chip must settle them before the clocks run. The resets are covered in
section 6.

The worst slack from or to each port group in run r10, over the three
corners, is listed below in ns. The paths were timed with sign-off's
parasitics in the project's timing session (scripts/timing_session.tcl), and
equal sign-off's figures where its reports list the same path. A positive
setup slack is time that the chip's side may take beyond the budget, and a
negative hold slack is hold margin that the chip's side must supply.

==============  ============  ===========  =============  ============
Ports           Setup, func   Hold, func   Setup, shift   Hold, shift
==============  ============  ===========  =============  ============
adc_data        1.838         0.402        24.863         0.041
hop_strobe      1.550         0.619        24.576         0.258
tx_in           1.755         0.096        24.730         0.077
tx_out          1.943         0.278        24.920         0.238
bb_i            4.628         0.920        22.882         1.211
bb_q            4.222         0.952        22.476         1.243
bb_valid        4.634         1.051        22.887         1.342
bb_clk                                     5.926          0.171
ring_in_valid   22.059        0.389        20.219         0.382
ring_in_data    19.132        0.101        17.291         0.094
ring_out_valid  27.608        0.309        25.916         0.254
ring_out_data   26.283        0.263        24.591         0.208
scan_in         3.131         0.087        25.069         0.045
scan_out        2.402         0.247        24.495         0.248
adc_rst_n       1.721                      24.098         0.467
ring_rst_n      2.665                      24.723         0.179
tx_rst_n        3.859                      25.299         0.120
==============  ============  ===========  =============  ============

Setup is worst at the slow corner and hold at the fast corner throughout.
The function slacks of the resets are those of their bounds to the
synchronizers and of recovery. No port group misses setup or hold in either
mode, so the chip needs no hold margin of its own beyond the budgets. The
smallest hold slack is 0.041 ns, from adc_data in shift at the fast corner.

6 Resets
========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in every domain that it serves. The constraints
bound each reset's path to its synchronizers by one period of the clock
that they run on. The minimum lengths of the resets (Rainbowfish-DDC
specification, section 4.3) are listed below.

==========  =================================================  ===============
Reset       Clears                                             Minimum length
==========  =================================================  ===============
adc_rst_n   clk_adc and clk_dec domains, every crossing        400 ns
ring_rst_n  clk_ring domain, every crossing                    400 ns
tx_rst_n    clk_tx domain (the valid bit of both stages)       100 ns
==========  =================================================  ===============

Each reset may be asserted alone, with the effect that the specification
gives for it. A reset that falls inside the setup window of a clock edge can
leave the domain's port valid bit undecided for that one cycle
(Rainbowfish-DDC specification, section 4.3). In scan_mode every reset
synchronizer holds its output inactive.

7 Scan
======

Every flip-flop is a scan flip-flop, on eight chains that each stay on one
clock tree. Chain k runs from scan_in[k] to scan_out[k] with an even number
of inversions. The chains of run r10, as the scan shift run traced them on
the routed netlist, are listed below.

=====  =======================  ==========  ======
Chain  Ports                    Clock tree  Length
=====  =======================  ==========  ======
0      scan_in[0], scan_out[0]  clk_adc     1,211
1      scan_in[1], scan_out[1]  clk_adc     1,211
2      scan_in[2], scan_out[2]  clk_adc     1,212
3      scan_in[3], scan_out[3]  clk_adc     1,211
4      scan_in[4], scan_out[4]  clk_adc     1,219
5      scan_in[5], scan_out[5]  clk_dec     712
6      scan_in[6], scan_out[6]  clk_ring    496
7      scan_in[7], scan_out[7]  clk_tx      198
=====  =======================  ==========  ======

The chains hold 7,470 flip-flops in all. In shift (scan_mode = 1,
scan_en = 1) every chain shifts on scan_clk at up to 25 MHz, so a full load
takes 1,219 cycles, 48.8 us. Within a chain the flip-flops are ordered by
placement, and the order changes with every layout. The scan shift run
(``make scan-shift``) writes each chain's order from scan_in to scan_out,
which the test patterns must be built from. No chain ends on a
synchronizer's first stage. Only the shift mode is constrained, so capture
with scan_en low has no timing of its own.

8 Timing at sign-off
====================

The worst slack of the whole block in run r10 by mode and corner is listed
below in ns. Sign-off's corners are slow (1.08 V, 125 C), typical (1.2 V,
25 C) and fast (1.32 V, -40 C).

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   slow    -0.230       0.087
func   typ     2.401        0.054
func   fast    2.876        0.027
shift  slow    5.926        0.115
shift  typ     6.225        0.076
shift  fast    6.449        0.035
=====  ======  ===========  ==========

The only misses are of setup in function at the slow corner, on 12
endpoints inside the block, in the channel filter's accumulators. No hold
path misses, and no port path misses (section 5).

The kit's fast SRAM views are characterized at -55 C, and are used for the
-40 C corner. Every fast-corner figure at an SRAM pin, the hold slack above
among them, is therefore an estimate (Rainbowfish-DDC specification,
section 3).

9 Known weaknesses
==================

The weaknesses of run r10 that concern the chip, from sign-off's report and
the project's scripts on that run, are listed below.

* The block is not signed off. Sign-off ends with FAIL: setup misses by
  0.230 ns on 12 endpoints of the channel filter at the slow corner
  (section 8), and the RTL check fails (next item). Hold is met in both
  modes.
* Sign-off's RTL check finds 93 of 7,767 registers whose next states differ
  from the RTL, all bits of u_frontend.u_halfband.g_rail[1].even_line, which
  synthesis mapped as three 72-bit words and so renamed. Listed as recoded
  (signoff/ddc.toml), the same check passes on the same layout. Sign-off's
  equivalence check and gate-level simulation pass.
* The clock report (``make clock-report``) finds clock tree pins over
  sign-off's 150 ps clock slew bar at the typical corner, all of them buffer,
  clock-gate and antenna diode pins: 16 in function, up to 215.4 ps at a leaf
  buffer of the clk_ring tree, and 20 in shift, up to 458.7 ps at a shift pad
  of the clk_adc tree. No register or SRAM clock pin is over the bar (at most
  87.3 ps), and sign-off's clock slew check passes (49.1 ps).
* In shift, scan_clk reaches the registers over 0.629 ns at the slow corner,
  against a skew limit of 0.6 ns, from 3.754 ns on the clk_adc tree to
  4.383 ns on the clk_dec tree.
* bb_valid, bb_i and bb_q are undefined until the first clk_dec edge after
  a clk_adc edge in reset (Rainbowfish-DDC specification, section 4.3); the
  r10 netlist passes the bench from 18 start states, both divider phases
  among them.
* The insertion pads are set by mean arrival with coarse delay cells, so an
  insertion delay may lie up to one cell from its target.
* The drop is analysed for one offset of the chip's TopMetal2 straps only
  (section 3.2).
