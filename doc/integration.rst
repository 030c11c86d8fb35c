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

The figures below were measured on run r20, the layout that ``make
signoff`` built from commit cca7e1b in an empty build folder, by the
sign-off run and by the project's scripts. Figures that change with the
layout (pin positions, drop, insertion delays and slacks) are held in
tables that name the run, so that they can be renewed after the next full
run. The pin and strap tables are written by ``make pin-table``, and the
timing tables of sections 4, 5 and 8 by ``make integration-tables``, which
times the final layout with sign-off's parasitics in one session per mode
and corner.

1 Placement
===========

1.1 Outline
-----------

The outline and layer use of run r20 are listed below.

======================  ============================================
Item                    Value
======================  ============================================
Die                     2,205.72 x 1,477.98 um (3.26 mm2)
Core                    11.52, 11.34 to 2,194.08, 1,466.64 um
Signal and clock wires  Metal2 to Metal5
Supply straps and pins  TopMetal1, north-south
TopMetal2               not used, left to the chip
Power                   190.6 mW per copy, typical corner, workload run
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
bad input. In run r20 every view of the table was built and read back. The
views gave the same worst slacks as the database in both modes at every
corner, the stand-alone SDCs came within 0.1 ps of the committed ones, the
models timed the bb interface within 1.0 ps of the flat result, and the LEF
and GDS agreed with the database in size, pins and layers.

2 Pins
======

Signal pins are 0.2 um wide and reach 0.72 um into the block, on Metal3 on
the west and east edges and on Metal2 on the north and south edges. Positions
are pin centres in um along the edge (y on the west and east edges, x on the
north and south edges) in the R0 frame. "Rising" order means that the
position rises with the bit index, and "mixed" that the bits are not in index
order along the edge.

The pin groups of run r20 are listed below. The table was generated by
``scripts/pin_table.tcl`` (``make pin-table``) from the routed database of
the run. The script fails when a group lies on an edge or a layer other than
the flow settings give, or when a port belongs to no group.

==============  ====  =====  ======  =======  =======  ================  =======  =================  =======  ======
Group           Pins  Edge   Layer   From     To       First bit         At       Last bit           At       Order
==============  ====  =====  ======  =======  =======  ================  =======  =================  =======  ======
clk_adc         1     west   Metal3  962.22   962.22   clk_adc           962.22   clk_adc            962.22
adc_rst_n       1     west   Metal3  987.42   987.42   adc_rst_n         987.42   adc_rst_n          987.42
adc_data        64    west   Metal3  826.14   1034.46  adc_data[0]       983.22   adc_data[63]       1021.86  mixed
hop_strobe      1     west   Metal3  1011.78  1011.78  hop_strobe        1011.78  hop_strobe         1011.78
bb_clk          1     east   Metal3  191.10   191.10   bb_clk            191.10   bb_clk             191.10
bb_i            16    east   Metal3  1054.62  1152.06  bb_i[0]           1152.06  bb_i[15]           1054.62  mixed
bb_q            16    east   Metal3  998.34   1105.86  bb_q[0]           1100.82  bb_q[15]           1012.62  mixed
bb_valid        1     east   Metal3  1154.58  1154.58  bb_valid          1154.58  bb_valid           1154.58
clk_ring        1     east   Metal3  962.22   962.22   clk_ring          962.22   clk_ring           962.22
ring_rst_n      1     east   Metal3  1152.90  1152.90  ring_rst_n        1152.90  ring_rst_n         1152.90
ring_in_valid   1     east   Metal3  1108.38  1108.38  ring_in_valid     1108.38  ring_in_valid      1108.38
ring_in_data    32    east   Metal3  1009.26  1119.30  ring_in_data[0]   1009.26  ring_in_data[31]   1111.74  mixed
ring_out_valid  1     east   Metal3  1116.78  1116.78  ring_out_valid    1116.78  ring_out_valid     1116.78
ring_out_data   32    east   Metal3  1063.02  1125.18  ring_out_data[0]  1099.14  ring_out_data[31]  1110.06  mixed
clk_tx          1     north  Metal2  832.80   832.80   clk_tx            832.80   clk_tx             832.80
tx_rst_n        1     north  Metal2  801.12   801.12   tx_rst_n          801.12   tx_rst_n           801.12
tx_in           97    north  Metal2  738.72   831.84   tx_in[0]          738.72   tx_in[96]          810.72   mixed
tx_out          97    south  Metal2  739.68   831.84   tx_out[0]         800.16   tx_out[96]         799.20   mixed
scan_clk        1     south  Metal2  832.80   832.80   scan_clk          832.80   scan_clk           832.80
scan_mode       1     south  Metal2  738.72   738.72   scan_mode         738.72   scan_mode          738.72
scan_en         1     south  Metal2  541.92   541.92   scan_en           541.92   scan_en            541.92
scan_in         8     south  Metal2  542.88   549.60   scan_in[0]        542.88   scan_in[7]         549.60   rising
scan_out        8     south  Metal2  534.24   540.96   scan_out[0]       540.96   scan_out[7]        537.12   mixed
==============  ====  =====  ======  =======  =======  ================  =======  =================  =======  ======

Every bus except scan_in is in the pin placer's order rather than in bit
order, so the chip's router takes each bit where the abstract puts it. Note
that bb_clk lies 807 to 961 um south of the bb_i and bb_q pins. The bb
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
specification, section 8). The straps of run r20 are listed below, from the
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
between, from 50 to 1,450 um, in the R0 frame. In run r20 that gives 392 VDD
and 435 VSS feed points, which ``make power-sources`` writes from the layout
(scripts/power_sources.tcl). The chip must feed each net at least that
densely. Another offset of the chip's straps against the block gives other
feed points, which have not been analysed.

3.3 Drop
--------

The specification allows a static drop of 3% per rail (Rainbowfish-DDC
specification, section 10). The block's own drop in run r20, at 1.2 V with
the workload run's power at the typical corner and ideal sources at the feed
points, is listed below.

=====  ==========  ==============  =================  ===========  ================
Rail   Worst drop  Share of 1.2 V  Place (um)         Budget       Left to the chip
=====  ==========  ==============  =================  ===========  ================
VDD    4.75 mV     0.40%           832.29, 1,466.47   36 mV (3%)   31.25 mV (2.60%)
VSS    5.13 mV     0.43%           832.29, 1,463.07   36 mV (3%)   30.87 mV (2.57%)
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
port time plus the insertion delay. The insertion delays of run r20, with
their targets at the slow corner (Rainbowfish-DDC specification, section
4.1), are listed below in ns.

===============  =========  ======  =====  =====  =====  ==============
Clock            From port  Target  Slow   Typ    Fast   Spread, slow
===============  =========  ======  =====  =====  =====  ==============
clk_adc          clk_adc    2.7     2.844  1.815  1.251  2.686 to 3.119
clk_dec          clk_adc    3.0     3.081  1.960  1.335  2.827 to 3.386
clk_tx           clk_tx     2.7     2.772  1.736  1.164  2.767 to 2.781
clk_ring         clk_ring   2.7     2.587  1.632  1.103  2.505 to 2.673
SRAM clock pins  clk_adc            2.706  1.736  1.207  2.482 to 2.866
===============  =========  ======  =====  =====  =====  ==============

Every tree meets its target within 10% at the slow corner. The SRAM clock
pins come about 0.14 ns ahead of the clk_adc registers on purpose. The
registers at the ports lie within 0.05 ns (clk_adc), 0.19 ns (clk_dec),
0.09 ns (clk_ring) and 0.01 ns (clk_tx) of their clock's mean at the slow
corner, by sign-off's port skew check. The clk_dec registers spread over
0.559 ns at the slow corner, within the 0.6 ns skew limit (Rainbowfish-DDC
specification, section 10).

4.2 Insertion delay in shift
----------------------------

In shift every tree is driven from scan_clk through its root multiplexer,
so scan_clk is the only clock port in use. Its insertion delay in run r20,
by the tree that it reaches, is listed below in ns.

=============  ==============  ==============  ==============
Registers      Slow            Typ             Fast
=============  ==============  ==============  ==============
clk_adc tree   4.052           2.574           1.773
clk_dec tree   4.167           2.642           1.814
clk_tx tree    4.024           2.525           1.715
clk_ring tree  4.151           2.610           1.772
All, mean      4.068           2.582           1.775
All, spread    3.894 to 4.472  2.474 to 2.846  1.705 to 1.960
=============  ==============  ==============  ==============

The spread at the slow corner (0.578 ns) lies within the 0.6 ns skew limit
of the specification (Rainbowfish-DDC specification, section 10) by 22 ps,
which section 9 lists among the weaknesses. Its early end lies on the
clk_adc tree and its late end on the clk_dec tree. The registers at the
scan ports lie within 0.292 ns of the mean.

4.3 Forwarded bb_clk
--------------------

bb_clk is clk_dec, taken from an upper level of the clk_dec tree through
five delay cells and an output buffer. The bb_i, bb_q and bb_valid budget
counts from bb_clk at its pin, 5.6 ns of setup before the next edge and
0 ns of hold. The arrival of bb_clk at its pin in run r20, counted from the
clk_adc port, and the output timing that it gives are listed below in ns.

======  =============  ===========  ==========  ====================
Corner  bb_clk at pin  Setup slack  Hold slack  Outputs change after
======  =============  ===========  ==========  ====================
Slow    3.368          3.089        3.438       3.49 to 4.97
Typ     2.125          4.998        2.135       2.18 to 3.06
Fast    1.436          6.031        1.429       1.48 to 2.03
======  =============  ===========  ==========  ====================

The last column is the window after the rising edge of bb_clk at its pin in
which the outputs may change, as the constraints see it. It runs from the
hold slack plus the 0.05 ns hold uncertainty to 14.084 - 0.423 - 5.6 ns less
the setup slack. In shift, bb_clk carries scan_clk and is timed as a held
output (section 5), with at least 6.266 ns of setup and 0.079 ns of hold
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

The worst slack from or to each port group in run r20, over the three
corners, is listed below in ns. The paths were timed with sign-off's
parasitics in the project's timing session (scripts/timing_session.tcl), and
equal sign-off's figures where its reports list the same path. A positive
setup slack is time that the chip's side may take beyond the budget, and a
negative hold slack is hold margin that the chip's side must supply.

==============  ===========  ==========  ============  ===========
Ports           Setup, func  Hold, func  Setup, shift  Hold, shift
==============  ===========  ==========  ============  ===========
adc_data        1.589        0.459       24.611        0.108
hop_strobe      1.984        0.523       25.005        0.173
tx_in           1.646        0.088       24.505        0.090
tx_out          1.798        0.282       24.894        0.225
bb_i            3.303        1.460       21.800        1.659
bb_q            3.089        1.429       21.587        1.628
bb_valid        3.545        1.484       22.042        1.682
bb_clk                                   6.266         0.079
ring_in_valid   22.203       0.160       20.426        0.098
ring_in_data    18.585       0.082       16.808        0.020
ring_out_valid  27.861       0.169       26.082        0.164
ring_out_data   27.236       0.159       25.457        0.154
scan_in         2.673        0.101       24.607        0.051
scan_out        2.890        0.268       24.273        0.266
adc_rst_n       2.145                    24.744        0.228
ring_rst_n      2.896                    24.965        0.205
tx_rst_n        3.925                    25.257        0.115
==============  ===========  ==========  ============  ===========

Setup is worst at the slow corner and hold at the fast corner throughout.
The function slacks of the resets are those of their bounds to the
synchronizers and of recovery. No port group misses setup or hold in either
mode, so the chip needs no hold margin of its own beyond the budgets. The
smallest hold slack is 0.020 ns, from ring_in_data in shift at the fast
corner.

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
(Rainbowfish-DDC specification, section 4.3). The data bits load as usual
at the first edge after a reset falls, so a word taken with its valid bit
high is whole, and the receiver must judge the word by the valid bit alone
at that edge (Rainbowfish-DDC interface specification, section 5). In
scan_mode every reset synchronizer holds its output inactive.

7 Scan
======

Every flip-flop is a scan flip-flop, on eight chains that each stay on one
clock tree. Chain k runs from scan_in[k] to scan_out[k] with an even number
of inversions. The chains of run r20, as the scan shift run traced them on
the routed netlist, are listed below.

=====  =======================  ==========  ======
Chain  Ports                    Clock tree  Length
=====  =======================  ==========  ======
0      scan_in[0], scan_out[0]  clk_adc     1,256
1      scan_in[1], scan_out[1]  clk_adc     1,257
2      scan_in[2], scan_out[2]  clk_adc     1,257
3      scan_in[3], scan_out[3]  clk_adc     1,260
4      scan_in[4], scan_out[4]  clk_adc     1,261
5      scan_in[5], scan_out[5]  clk_dec     712
6      scan_in[6], scan_out[6]  clk_ring    496
7      scan_in[7], scan_out[7]  clk_tx      198
=====  =======================  ==========  ======

The chains hold 7,697 flip-flops in all. In shift (scan_mode = 1,
scan_en = 1) every chain shifts on scan_clk at up to 25 MHz, so a full load
takes 1,261 cycles, 50.4 us. Within a chain the flip-flops are ordered by
placement, and the order changes with every layout. The scan shift run
(``make scan-shift``) writes each chain's order from scan_in to scan_out,
which the test patterns must be built from. No chain ends on a
synchronizer's first stage. Only the shift mode is constrained, so capture
with scan_en low has no timing of its own.

8 Timing at sign-off
====================

The worst slack of the whole block in run r20 by mode and corner is listed
below in ns. Sign-off's corners are slow (1.08 V, 125 C), typical (1.2 V,
25 C) and fast (1.32 V, -40 C).

=====  ======  ===========  ==========
Mode   Corner  Setup slack  Hold slack
=====  ======  ===========  ==========
func   slow    0.091        0.182
func   typ     2.403        0.117
func   fast    2.845        0.033
shift  slow    6.266        0.048
shift  typ     6.418        0.029
shift  fast    6.584        0.017
=====  ======  ===========  ==========

Setup and hold are met in both modes at every corner, and no port path
misses (section 5). The closest setup path runs inside the channel filter,
from u_chfilt.coef_capture[0][21] to u_chfilt.u_mac_pair1.product_i[57], in
function at the slow corner. The closest hold path runs from the
configuration snapshot's clk_dec register to its clk_ring copy
(u_ctrl.u_cfg_sync.snapshot_hold[73] to snap_word[73]), in shift at the
fast corner, where every register is clocked by scan_clk.

Sign-off passes the layout: ``SIGNOFF PASS ddc: 28 passed``, with
electrical 19 of 19, clocks 19 of 19, DRC 3 of 3 and LVS 11 of 11.

The kit's fast SRAM views are characterized at -55 C, and are used for the
-40 C corner. Every fast-corner figure at an SRAM pin is therefore an
estimate (Rainbowfish-DDC specification, section 3).

9 Known weaknesses
==================

The weaknesses of run r20 that concern the chip, from sign-off's report and
the project's scripts on that run, are listed below.

* The spread of scan_clk over all registers in shift is 0.578 ns at the
  slow corner against the 0.6 ns skew limit, and the clk_dec registers
  spread over 0.559 ns in function. The late end of both is the clk_dec
  branch to u_iq_canceller.block_index, which is led round a coefficient
  bank through two repeaters.
* The smallest hold slack is 0.017 ns, in shift at the fast corner, and
  the smallest at a port is 0.020 ns (ring_in_data, section 5). The kit's
  fast SRAM views are estimates for the -40 C corner (section 8).
* bb_valid, bb_i and bb_q are undefined until the first clk_dec edge after
  a clk_adc edge in reset (Rainbowfish-DDC specification, section 4.3). The
  r20 netlist passes the bench from 18 start states, both divider phases
  among them.
* The insertion pads are set by mean arrival with coarse delay cells, so an
  insertion delay may lie up to one cell from its target.
* The drop is analysed for one offset of the chip's TopMetal2 straps only
  (section 3.2).

10 Release 1.1
==============

Release 1.1 adds the read-only register SNAP_SAT at 0x047, the count of
limited outputs (Rainbowfish-DDC interface specification, section 3), by a
functional ECO on the 1.0 layout. Its RTL, model and bench are 1.0's with
the patches in eco/ applied, and its layout is 1.0's final layout with the
new cells placed in free sites, routed incrementally and judged by its own
sign-off configuration, signoff/ddc_eco.toml. The figures of this section
come from run r21, the ECO on the layout of run r20. The release run r22
rebuilt both layouts from an empty build folder, and its final netlists and
DEFs are byte for byte those of r20 and r21, so the figures are those of
the released block (release 1.1 is commit 068d09a).

10.1 What the chip sees
-----------------------

The outline, ports, pins, pin order and supply pins are those of 1.0, as
sign-off's frozen check shows against the 1.0 layout. The changes that
concern the chip are listed below.

==========================  ==============================  ==============================
Item                        Release 1.0 (r20)               Release 1.1 (r21)
==========================  ==============================  ==============================
Register 0x047              unmapped, reads 0               SNAP_SAT, reads the snapshot's
                                                            count; a write answers error
Scan chain 3 (clk_adc)      1,260 flip-flops                1,261
Scan chain 5 (clk_dec)      712 flip-flops                  746
Scan chain 6 (clk_ring)     496 flip-flops                  512
Flip-flops in all chains    7,697                           7,748
Insertion, slow, clk_dec    3.081 ns                        3.086 ns
Insertion, slow, clk_ring   2.587 ns                        2.595 ns
scan_clk spread, slow       0.578 ns                        0.582 ns
bb_clk at its pin, slow     3.368 ns                        3.367 ns
ring_in_data setup, func    18.585 ns                       18.438 ns
ring_in_data hold, shift    0.020 ns                        0.026 ns
==========================  ==============================  ==============================

Every other insertion delay and port slack of sections 4 and 5 moved by
0.08 ns or less in setup and 0.01 ns or less in hold (``make
integration-tables`` on both layouts with sign-off's parasitics), the
largest being the ring group's setup slacks. They fall because the new read
terms lie between the ring input word and the ring output register.
The test patterns must be built from 1.1's chain order, which the scan
shift run writes.

The hand-off views of release 1.1 are built from the ECO's layout by
``make views FLOW=build/eco/flow`` and read back as in section 1.3. In run
r21 they timed as the database to 0.0 ps in both modes at every corner, and
the models timed the bb interface within 1.0 ps of the flat result.

ID reads 0xDDC3 in both releases, and a 1.0 block reads 0 at 0x047, as a
1.1 block does when no output was limited. Software cannot tell the two
releases apart through the ring, so the chip must record which release of
the block it carries.

11 Release 2.0
==============

Release 2.0 is the 150 MHz speed grade of release 1.1 (Rainbowfish-DDC
specification, section 11). It has 1.1's function, ports, registers, modes
and testbench, is laid out again from synthesis and is judged by its own
sign-off configuration, ddc-150 (signoff/ddc_150.toml). Sections 1 to 10
describe releases 1.0 and 1.1, which stay as released at 142 MHz. ID reads
0xDDC3 in release 2.0 as well, and the chip must record the grade of the
block that it carries as it records the release (section 10.1).

Release 2.0 is commit e0b078b. Its figures come from the runs of the run
table (Rainbowfish-DDC runs, section 1); those of its layout come from
r32, its release run (``make signoff-150 RELEASE=1`` from a fresh clone of
e0b078b into an empty build folder, runs section 2.36), unless a table
names another run. Run r23 timed release 1.1's routed
layout with the grade's constraints. Its worst setup slack is -0.273 ns at
the slow corner in function, with 57 of 15,924 endpoints failing, on the
paths from the coefficient capture to the MAC pairs' first multiplier stage.
The routed trials r24 to r27 judged the grade's RTL changes: a register
inside each MAC pair's multiplier tree, a carry-save register in the
half-band's tree and carry-save MAC accumulators (specification, section
11), each at a class that the trial before it showed failing.

11.1 Clocks and port budgets
----------------------------

The grade runs clk_adc at 150 MHz and clk_dec and bb_clk at 75 MHz, with
clk_tx, clk_ring and scan_clk as in release 1.1 (Rainbowfish-DDC
specification, section 4.1). The port budgets of section 5 are times set by
the modulator and the baseband processor. They stay as they are, and the
shorter periods come out of the block's share. The figures that change
with the period are listed below in ns.

===================================  ==========================================  ===========  ===========
Item                                 Rule                                        Release 1.1  Release 2.0
===================================  ==========================================  ===========  ===========
adc_data, hop_strobe, in the block   clk_adc period less uncertainty and 3.2     3.631        3.267
bb_i, bb_q, bb_valid, in the block   clk_dec period less uncertainty and 5.6     8.061        7.334
scan_in, scan_out, chains 0 to 4     30% of the clk_adc period, func             2.113        2.000
scan_in, scan_out, chain 5           30% of the clk_dec period, func             4.225        4.000
scan_in, scan_out, chain 6           30% of the clk_ring period, func            15.0         15.0
scan_in, scan_out, chain 7           30% of the clk_tx period, func              2.4          2.4
===================================  ==========================================  ===========  ===========

For adc_data and hop_strobe, which arrive up to 3.2 ns after clk_adc
(0.3 ns at least), the figure is the time left from the port to the first
registers, for example 6.667 - 0.200 - 3.2 ns. For the bb outputs, which
keep 5.6 ns against bb_clk at its pin of the 13.334 ns period, it is the
time from bb_clk at its pin to the data at theirs (section 4.3). Each scan
chain is budgeted on the clock whose tree it is on (section 7). The TX, ring
and shift budgets of section 5 do not depend on clk_adc and are unchanged.

11.2 Clock balance
------------------

The chip balances its trees against the block's measured mean insertion
delay (section 4.1). The grade's trees are therefore padded to release
1.1's mean insertion at the slow corner, not to the specification's
targets, so that the chip's balance holds for either release. Each pad
target lies within 10% of the specification's target. The specification
(section 11) sets a window of 0.05 ns either side of 1.1's mean, and the
clock report fails a tree outside it. The specification's targets,
release 1.1's mean insertion, to which the grade is padded, and the
grade's measured mean insertion on r32 (the clock report and sign-off's
clocks on sign-off's extraction, the slow corner in function) are listed
below in ns.

=========  =========  =============  ===========  ===========
Clock      From port  Specification  Release 1.1  Release 2.0
=========  =========  =============  ===========  ===========
clk_adc    clk_adc    2.7            2.844        2.844
clk_dec    clk_adc    3.0            3.086        3.072
clk_tx     clk_tx     2.7            2.774        2.805
clk_ring   clk_ring   2.7            2.595        2.628
=========  =========  =============  ===========  ===========

Every tree lies within 10% of its target and within its window about
release 1.1's mean: clk_adc on it, clk_dec 0.014 ns under it, clk_tx
0.031 ns and clk_ring 0.033 ns over it. A chip balanced for release 1.1
therefore sees the grade's registers within 0.033 ns of where it expects
them (r28's clk_dec, unpadded, lay 0.079 ns early). At the slow corner
the clk_adc to clk_dec crossing pair reads 0.430 ns and the spread of
scan_clk over all registers in shift 0.400 ns, each against 0.6 ns, and
the worst hold slack of a crossing path +0.453 ns at the fast corner
(runs/r32_clock_report.txt and r32_hold_table.txt).

11.3 Outline and pins
---------------------

The grade's outline follows the rule of release 1.0 (Rainbowfish-DDC
specification, section 11). It was derived from the grade's own netlist
until RTL freeze and is frozen since: 52% starting utilization at 1.5:1 on
the frozen netlist gives a die of 2,302.20 x 1,542.24 um (3,550,545 um2),
against 2,205.72 x 1,477.98 um for releases 1.0 and 1.1. Every pin keeps
its edge and layer, and the orientation table of section 1.2 holds for the
grade. The TopMetal1 straps keep their width and pitch (2.2 um at 75.6 um,
30 of each net), and the block is fed at 450 points a rail where the chip's
assumed TopMetal2 straps cross them (signoff/ddc_150.power.toml).

The pin positions below are those of r32's final layout, the release
(runs/r32_pin_table.txt). The pin placer sets them from the placement, so
they differ from release 1.0's and from the earlier trials of the grade
(r27 and r28, whose netlist lacked grade/6-offsets.patch): a chip that
carries both grades needs the grade's own pin table, and r32's is the one
to use.

=====  ===============================  ================================
Edge   Groups                           Span along the edge (um)
=====  ===============================  ================================
west   clk_adc, adc_rst_n, adc_data,    adc_data 1,024.38 to 1,078.98,
       hop_strobe                       clk_adc at 992.46
east   bb_clk, bb_i, bb_q, bb_valid,    bb_i and bb_q 1,018.50 to
       clk_ring and the ring ports      1,189.86, bb_clk at 370.86
north  clk_tx, tx_rst_n, tx_in          tx_in 834.72 to 928.80
south  tx_out and the scan ports        tx_out 835.68 to 927.84, scan
                                        ports 630.24 to 929.76
=====  ===============================  ================================

11.4 Figures of the grade's layout
----------------------------------

The figures of sections 1 to 9 that differ in the grade are listed below,
from r32 (sign-off of commit e0b078b and the project's own checks,
runs/README.rst section 2.36). Sections 1 to 9 otherwise hold as written
for release 1.0.

=============================  ==============================================
Item                           Release 2.0, r32
=============================  ==============================================
Supply straps                  TopMetal1, 2.2 um at 75.6 um, 30 of each net
Feed points and drop           450 a rail (signoff/ddc_150.power.toml);
                               static drop VDD 4.70 mV (0.391%), VSS
                               3.59 mV (0.299%)
Worst port slacks              input setup +1.424 ns (adc_data, func,
                               slow); output setup +1.741 ns (tx_out,
                               func, slow); output hold +0.071 ns (bb_clk,
                               shift, fast); input hold +0.021 ns
                               (ring_in_data, shift, fast)
bb_clk and the bb outputs      bb_clk at its pin 3.262 / 2.058 / 1.394 ns
                               after clk_adc at its pin (slow / typ /
                               fast); the outputs change 3.59 to 4.71 ns
                               (slow) and 1.55 to 1.95 ns (fast) after
                               bb_clk, as section 4.3 counts them
Scan chains                    8 chains, 9,149 flip-flops: 1,537, 1,537,
                               1,537, 1,537 and 1,545 on clk_adc, 746 on
                               clk_dec, 512 on clk_ring, 198 on clk_tx
Sign-off timing                setup +0.033 ns, hold +0.021 ns; 39,237
                               timed endpoints
Power, typical, workload run   221.4 mW (release 1.1: 191.0 mW at 142 MHz)
Hand-off views                 from r32's layout, each read back (views
                               check: 0.0 ps from the database in both
                               modes at the three corners, the baseband
                               model within 0.8 ps)
=============================  ==============================================

11.5 What the chip changes for release 2.0
------------------------------------------

A chip that takes release 2.0 in place of release 1.1 changes the items
listed below. Everything else, the function, registers, ring protocol,
modes and scan ports, is release 1.1's.

============================  ===============================================
Item                          Change
============================  ===============================================
Outline                       2,302.20 x 1,542.24 um (1.1: 2,205.72 x
                              1,477.98 um); the orientation table of section
                              1.2 holds
Pins                          same edges, layers and order along each edge;
                              positions as in section 11.3
                              (runs/r32_pin_table.txt)
Clocks                        clk_adc at 6.667 ns, clk_dec and bb_clk at
                              13.334 ns (section 11.1)
Insertion                     within 0.033 ns of release 1.1's means
                              (section 11.2)
Port budgets                  the times of section 5, with the block's
                              share of section 11.1
Power                         221.4 mW at the typical corner on the workload
                              run
Feed points                   450 a rail, where the chip's TopMetal2 straps
                              cross the block's TopMetal1 straps
                              (signoff/ddc_150.power.toml)
Views                         build/g150/flow/views/ after ``make
                              signoff-150``: ddc.gds, ddc.lef, ddc.v and
                              ddc_pg.v, ddc_slow.spef, ddc_typ.spef and
                              ddc_fast.spef, ddc_slow.lib, ddc_typ.lib and
                              ddc_fast.lib (each written with its corner
                              alone loaded), ddc_func.sdc and ddc_shift.sdc
                              (stand-alone, after ``set ddc_corner``), and
                              hold_table.txt
============================  ===============================================

The views of release 2.0 are rebuilt by ``make signoff-150`` from commit
e0b078b into an empty build folder; none of them is committed. Their
read-back figures on r32's layout are in runs/README.rst, section 2.36.

12 Releases 1.2 to 1.5, 2.1 and 2.2
===================================

Releases 1.2, 1.3 and 2.1 are not signed off: each fails one of the
project's own antenna checks at the SRAM pins (README, Status). Releases
1.4 and 1.5 keep a diode at every SRAM pin; 1.4 is not signed off, for
its clock skew, and 1.5 is. Releases 1.2 and 2.1 are releases
1.1 and 2.0 with the reset rules of the Rainbowfish-DDC specification,
section 4.3: a reset's asynchronous assertion reaches a port's valid bit
and no port's data bits, no multi-bit crossing, and neither the load
enable nor the data of a word held for another clock to capture. Their
function, registers, ring protocol, modes, scan ports and port budgets
are those of 1.1 and 2.0, apart from the single cycle where a reset
falls (interface specification, section 5; section 6 here) and the
read-back answer's one clk_adc cycle more (interface specification,
section 4). ID reads 0xDDC3 in every release, so the chip must record
which release it carries, as in section 10.1. Each is laid out again:
the pin placer sets the pin positions from the placement, so the pins of
1.2 and 2.1 lie elsewhere along their edges than those of 1.1 and 2.0,
and a chip that takes the new release takes its pin table.

12.1 Release 1.2
----------------

Release 1.2's layout is r43 (runs/README.rst, section 2.43): 1.0's flow
on the new RTL with 1.1's ECO on it, which sign-off passes in full and
with ``--release``. Its outline, supply straps and feed
points are 1.1's, and its ports, modes and budgets those of sections 4
and 5. Its pin positions are in runs/r43_pin_table.txt, and its insertion
delays, bb_clk window and port slacks, on the parasitics of sign-off's
full run, in runs/r43_integration_tables.txt. At the slow corner in
function mode the insertions are:

=========  =====  =====  =====  ==============
Clock      Slow   Typ    Fast   Spread, slow
=========  =====  =====  =====  ==============
clk_adc    2.918  1.858  1.280  2.738 to 3.054
clk_dec    3.054  1.941  1.323  2.832 to 3.428
clk_tx     2.640  1.661  1.123  2.631 to 2.647
clk_ring   2.738  1.718  1.155  2.698 to 2.831
=========  =====  =====  =====  ==============

scan_clk reaches all registers in shift at 4.033 ns (slow), 2.559 ns
(typ) and 1.759 ns (fast) on average. bb_clk reaches its pin 3.437,
2.165 and 1.465 ns after clk_adc at its pin, and the bb outputs change
4.00 to 5.31 ns (slow), 2.51 to 3.28 ns (typ) and 1.69 to 2.17 ns (fast)
after bb_clk, as section 4.3 counts them. Every port group meets its budget; the least margins are output
setup +1.722 ns (tx_out), input setup +1.534 ns (adc_data) and input hold
+0.018 ns (adc_data, shift, fast).

12.2 Release 2.1
----------------

Release 2.1's layout is r44 (runs/README.rst, section 2.43). Its
outline, supply straps, feed points and clocks are those of release 2.0
(sections 11.1 and 11.3); sign-off passes it in full and with
``--release``, and its insertion delays lie inside the windows
of section 11.2. Its pin positions are in runs/r44_pin_table.txt, and its
insertion delays, bb_clk window and port slacks, on the parasitics of
sign-off's timing run, in runs/r44_integration_tables.txt. In function
mode the insertions are:

=========  ======  =====  =====  =====  ==============
Clock      Target  Slow   Typ    Fast   Spread, slow
=========  ======  =====  =====  =====  ==============
clk_adc    2.844   2.835  1.808  1.242  2.676 to 3.144
clk_dec    3.086   3.071  1.949  1.325  2.983 to 3.211
clk_tx     2.774   2.806  1.768  1.198  2.800 to 2.814
clk_ring   2.595   2.557  1.608  1.082  2.427 to 2.625
=========  ======  =====  =====  =====  ==============

scan_clk reaches all registers in shift at 4.204 ns (slow), 2.666 ns
(typ) and 1.830 ns (fast) on average. bb_clk reaches its pin 3.530,
2.225 and 1.503 ns after clk_adc at its pin, and the bb outputs change
3.38 to 4.78 ns (slow), 2.13 to 2.94 ns (typ) and 1.42 to 1.94 ns (fast)
after bb_clk, as section 4.3 counts them. Every port group meets its
budget; the least margins are output setup +1.897 ns (tx_out), input
setup +1.460 ns (hop_strobe) and input hold +0.032 ns (ring_in_data,
shift, fast).

12.3 Release 1.3
----------------

Release 1.3 is release 1.2 laid out again with an antenna diode beside
each SRAM input pin and beside each gate that an SRAM output drives
(runs/README.rst, section 2.44). r43's GDS, release 1.2's, breaks the
kit's antenna rule on two SRAM address nets, counted with the SRAM's own
metal and gates and with a diode or driver joined only from its own
metal; sign-off does not see it. Function, registers, modes, ports and
budgets are 1.2's. Its layout is r45: the pin placer set the pins from a
new placement, so they lie elsewhere along their edges than 1.2's, in
runs/r45_pin_table.txt; its insertion delays, bb_clk window and port
slacks, on the parasitics of r45's sign-off run, are in
runs/r45_integration_tables.txt. At the slow corner in function mode the
insertions are:

=========  =====  =====  =====  ==============
Clock      Slow   Typ    Fast   Spread, slow
=========  =====  =====  =====  ==============
clk_adc    2.912  1.855  1.279  2.730 to 3.081
clk_dec    3.071  1.952  1.330  2.845 to 3.454
clk_tx     2.638  1.659  1.122  2.629 to 2.647
clk_ring   2.760  1.729  1.160  2.720 to 2.860
=========  =====  =====  =====  ==============

scan_clk reaches all registers in shift at 4.162 ns (slow), 2.639 ns
(typ) and 1.813 ns (fast) on average. bb_clk reaches its pin 3.461,
2.183 and 1.479 ns after clk_adc at its pin, and the bb outputs change
3.99 to 5.36 ns (slow), 2.50 to 3.31 ns (typ) and 1.69 to 2.19 ns (fast)
after bb_clk. Every port group meets its budget; the least margins are
output setup +1.783 ns (tx_out), input setup +1.533 ns (adc_data) and
input hold +0.026 ns (adc_data, shift, fast).

Release 1.3 is not signed off: 2 of its 1,516 SRAM input pins have no
diode on their net (README, Status).

12.4 Release 1.4
----------------

Release 1.4 is release 1.3's flow with the SRAM diodes kept through
every later edit of the nets: each step that edits them gives a pin or
gate that its edit left without a diode on its net a new one
(runs/README.rst, section 2.45). Function, registers, modes, ports and
budgets are 1.2's. Its layout is r46. It is not signed off (README,
Status): the clk_dec registers spread 0.604 ns at the slow corner,
against 0.6 ns. Its floorplan and placement are r45's, so its pins lie
where release 1.3's do (runs/r46_pin_table.txt, the same table as
r45's). Its insertion delays, bb_clk window and port slacks, on the
parasitics of r46's sign-off run of the ECO layout, are in
runs/r46_integration_tables.txt. At the slow corner in function mode the
insertions are:

=========  =====  =====  =====  ==============
Clock      Slow   Typ    Fast   Spread, slow
=========  =====  =====  =====  ==============
clk_adc    2.915  1.857  1.281  2.735 to 3.076
clk_dec    3.075  1.954  1.332  2.850 to 3.454
clk_tx     2.641  1.661  1.123  2.633 to 2.650
clk_ring   2.759  1.728  1.160  2.719 to 2.859
=========  =====  =====  =====  ==============

scan_clk reaches all registers in shift at 4.050 ns (slow), 2.569 ns
(typ) and 1.765 ns (fast) on average. bb_clk reaches its pin 3.466,
2.185 and 1.480 ns after clk_adc at its pin, and the bb outputs change
3.98 to 5.31 ns (slow), 2.49 to 3.27 ns (typ) and 1.69 to 2.17 ns (fast)
after bb_clk. Every port group meets its budget; the least margins are
output setup +1.783 ns (tx_out), input setup +1.509 ns (adc_data) and
input hold +0.030 ns (adc_data, shift, fast).

The block's abstract carries no antenna figures for its pins, and the
block's inputs reach gates inside it. The chip puts an antenna diode
beside each of the block's input pins before its global routing, as the
block does at its SRAMs, keeps it through each later edit of the net, and
judges the antenna rule on the merged GDS.

12.5 Release 1.5
----------------

Release 1.5 is release 1.4 with the ECO's clock step judged by arrival:
it hangs no new register on a leaf above a deeper leaf, and gives each
split leaf buffer the CTS buffer that makes its tree's latest arrival
earliest (runs/README.rst, section 2.46). Function, registers, modes,
ports, pins and budgets are 1.4's, and 1.0's layout beneath it is r46's.
Its layout is r47, and it is signed off (README, Status). Its pins lie
where release 1.3's and 1.4's do (runs/r46_pin_table.txt). Its insertion
delays, bb_clk window and port slacks, on the parasitics of r47's
sign-off run of the ECO layout, are in runs/r47_integration_tables.txt.
At the slow corner in function mode the insertions are:

=========  =====  =====  =====  ==============
Clock      Slow   Typ    Fast   Spread, slow
=========  =====  =====  =====  ==============
clk_adc    2.915  1.857  1.281  2.735 to 3.070
clk_dec    3.075  1.954  1.331  2.850 to 3.440
clk_tx     2.641  1.661  1.123  2.633 to 2.650
clk_ring   2.758  1.727  1.159  2.718 to 2.858
=========  =====  =====  =====  ==============

scan_clk reaches all registers in shift at 4.050 ns (slow), 2.569 ns
(typ) and 1.765 ns (fast) on average. bb_clk reaches its pin 3.466,
2.185 and 1.480 ns after clk_adc at its pin, and the bb outputs change
3.98 to 5.31 ns (slow), 2.49 to 3.27 ns (typ) and 1.69 to 2.17 ns (fast)
after bb_clk. Every port group meets its budget; the least margins are
output setup +1.783 ns (tx_out), input setup +1.509 ns (adc_data) and
input hold +0.030 ns (adc_data, shift, fast). The note on antenna diodes
at the block's inputs in section 12.4 holds for 1.5.

12.6 Release 2.2
----------------

Release 2.2 is release 2.1's grade laid out again with the SRAM diodes
kept through every edit (runs/README.rst, section 2.47). Function,
outline, supply straps, feed points and clocks are 2.1's; its pins are
placed again from its placement. Its layout is r48, and it is not signed
off (README, Status): its full sign-off run has not ended. Its insertion
delays, bb_clk window and port slacks, on the parasitics of r48's
sign-off timing run, are in runs/r48_integration_tables.txt. In function
mode at the slow corner the insertions are clk_adc 2.830, clk_dec 3.078,
clk_tx 2.769 and clk_ring 2.570 ns, each inside its window of section
11.2. Every port group meets its budget; the least margins are output
setup +1.789 ns (tx_out), input setup +1.483 ns (adc_data) and input
hold +0.047 ns (adc_data). The note on antenna diodes at the block's
inputs in section 12.4 holds for 2.2.
