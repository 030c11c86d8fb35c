=====================
Rainbowfish-DDC runs
=====================

1 Run table
===========

Each run that decided something is listed below. Timing is at the slow
corner (1.08 V, 125 C) with scan flip-flops, 5% derate and the limits'
uncertainty, with ideal clocks and placement parasitics. Hold is repaired
after the clock tree, so no hold figure is given before it. Routing
overflow and DRC are not reached yet.

======  ========================  ================  ==========  ===========  ==========  =============  ========  =========  ===========================
Run     Stage reached             Commit            WNS (ns)    TNS (ns)     Hold (ns)   Overflow       DRC       Util.      Cells placed, cell area
======  ========================  ================  ==========  ===========  ==========  =============  ========  =========  ===========================
r01     detailed placement        RTL 75c89f7       -0.621      n/a          not judged  not routed     n/a       53.7%      89,799, 1,227,532 um2
r02     detailed placement        442a3c3           -0.010      -0.014       not judged  not routed     n/a       53.8%      89,780, 1,223,472 um2
r03     signoff lock to mutants   442a3c3           n/a         n/a          n/a         n/a            n/a       n/a        bench 11 of 11, mutants pass
======  ========================  ================  ==========  ===========  ==========  =============  ========  =========  ===========================

2 Run records
=============

2.1 r01, first synthesis and placement
--------------------------------------

The first synthesis of the full RTL with NUM_PAIRS = 3 gave 156,009 cells.
Of these, 80,790 are buffers that ABC inserts and placement removes, 8 are
macros and 7,447 are flip-flops, so the logic is about 75,200 cells and
1,054,000 um2 of standard cells before scan. That is 2.4 times the planned
31,000 instances and below the specification's ceiling of 1.5 x 62,000 cells
for the synthesized netlist. The front end alone maps to about 47,000 cells
(mixers 13,400, half-band 11,700, I/Q correction 8,800, CIC 7,000, NCO with
its eight tables 5,900), against 17,600 in the plan's estimate, and the
channel filter to about 17,500, of which each MAC pair is about 4,400.

NUM_PAIRS stays at 3. Two pairs would remove about 4,400 cells (6%) and cut
the taps per output from 6D to 4D, which leaves the design 2.3 times over
the estimate while cutting its function to reach a count, and the block's
eight macros are part of its requirements. The count is driven by the eight
parallel lanes of correction, NCO and mixing, which do not depend on the
pair count.

Placement (flat ABC mapping) left clk_adc at -0.621 ns, on the phase
accumulator's 32-bit add:

::

   Startpoint: u_frontend.u_nco.accumulator[4]$_DFF_PN0_
   Endpoint:   u_frontend.u_nco.accumulator[31]$_DFF_PN0_
   ... 30 cells of nand2/o21ai/a21oi ...            7.106   data arrival time
                                                   -0.621   slack (VIOLATED)

Mapped flat, ABC had rebuilt the hand-split carry-select add as a ripple
chain. The same module mapped on its own gave a prefix adder with 3.1 ns of
slack. The other paths under -0.2 ns were the half-band's Booth products
(-0.276 ns).

2.2 r02, modules mapped one at a time
-------------------------------------

Synthesis now maps each module separately and flattens afterwards, and the
accumulator is one plain 32-bit add, which Yosys maps to its Kogge-Stone
adder. The slack by clock after detailed placement is listed below.

============  =================  ===========================================
Clock         Worst setup (ns)   Endpoint
============  =================  ===========================================
clk_adc       -0.010             u_chfilt.acc_q[37] (accumulator)
clk_dec       4.954              u_iq_canceller.sum1_q[15]
bb_clk        6.551              bb_valid
clk_tx        2.200              u_tx_pipe.tx_stage1_data[0]
clk_ring      20.537             u_ctrl.snap_word[91]
recovery      3.057              u_chfilt.lag_offset[6]
============  =================  ===========================================

The phase accumulator is no longer among the worst paths. The cell area by
region, summed over 100 um bins of the placed database, is listed below (the
front-end strip holds the TX corridor, which 100 um bins do not resolve).

====================================  ===============  ============  ============
Region                                Size (um)        Cell area     Utilization
====================================  ===============  ============  ============
West strip, front end                 792 x 1456       514,787 um2   45%
Between the rows, west of the banks   372 x 1179       254,335 um2   58%
North band over the banks             597 x 471        138,504 um2   49%
South band under the banks            597 x 470        143,172 um2   51%
East of the banks                     372 x 1179       172,332 um2   39%
====================================  ===============  ============  ============

The half-band, between the rows, is the densest region. Congestion is not
measured yet, because global routing is not run. The layout picture is
r02_place.png.

Not run: clock trees, routing, hold repair, parasitic extraction, the full
sign-off run, and the project's own skew, insertion, scan-shift and IR
scripts.

2.3 r03, sign-off of the sources
--------------------------------

Every testbench run passed, with 500 outputs per 1,000 clk_adc cycles at
D = 1. The mutants run passed with 7 survivors, 5 after the resets case grew.

``signoff run signoff/ddc.toml --only lock,design,bench,mutants`` passed:

::

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed, 14 s
   PASS  mutants      2 of 2 items passed

The mutants that survived are listed below. The first two were answered by
later cases: the resets run now reads COEF_ADDR after a ring reset that
follows a load, which catches the lost reset, and a later draw no longer
holds the I/Q term. The others still need a better test.

=================================================================  ==============================================================
Survivor                                                           Reason it survives
=================================================================  ==============================================================
iq_correct real_term[13] stuck at 0                                no case drives the weight near its limit
cfg_regs coef_addr not reset                                       no case reads COEF_ADDR before writing it
clk_div2 output inverted                                           the divider has no reset, so its phase is free
clk_tx root multiplexer, scan_clk input inverted                   scan_clk does not toggle in any run
hop_ctrl fifo_empty stuck at 1 in the staging condition            writes are refused while armed, so the FIFO is empty at arm
chfilt zeroing of delay-line reads stuck off                       zeroed reads feed only outputs that are never delivered
cfg_sync ring clear stuck off in the FIFO write clear              the ring's own asynchronous reset clears the same pointer
=================================================================  ==============================================================
