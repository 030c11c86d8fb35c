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

2.4 r04, coverage and the survivors
-----------------------------------

Coverage was already above its bar before any change (98.9% of lines and
98.4% of branches). The ring case now reads lane 2 back and saturates the
half-band both ways, and the d32 case ends with a hop to D = 1 while a D = 32
window is still open, which reaches the queued-window path of the channel
filter. One branch is excluded: the channel filter's read-back default arm,
because the crossing answers a lane 3 read-back itself.

``signoff run --only lock,design,bench,mutants,coverage`` passed with 12 of
12 runs (bench 17 s, mutants 313 s). The lines of the result are listed below.

::

   PASS  bench        18 of 18 items passed, 17 s
   PASS  coverage     4 of 4 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 313 s
           note: survivor 27 (all): rtl/clk_div2.sv:18: u_clk_div2.divided inverted at pin A of u_clk_div2.u_buf
           note: survivor 90 (control): rtl/hop_ctrl.sv:57: u_ctrl.u_cfg_sync.fifo_empty stuck at 1
           note: survivor 93 (control): rtl/chfilt.sv:548: 'dout_zero[p]' stuck at 0

The r03 reason for the FIFO write clear was wrong. The write pointer has no
asynchronous reset, so without the ring term a ring reset leaves it standing
and the clk_adc side replays old words into the shadow bank. The ring case
now pushes 31 words, swaps, resets the ring and reads lane 2 back, which
catches it. A twelfth run holds the shift mode and checks that bb_clk
follows scan_clk and that every output changes only after a rising scan_clk
edge, which catches the inverted scan clock at the clk_tx multiplexer.
``tb/bad_bench.sh`` builds the bench on RTL with each of these two defects
and requires the failure.

Three survivors remain. The divider's phase is free by specification, and
the gate-level runs start it both ways, so no test may fix it. The FIFO is
non-empty at arm only with a read-back in flight or words written after a
ring reset while a commit is on its way, and then the mutant moves the
staging by at most four cycles, which the specification leaves open. The
delay-line zeroing acts only in idle cycles whose capture is unused in every
case; no window's oldest lag lies above the fill count.

2.5 r05, clock trees on placement estimates
-------------------------------------------

The first tree (tree builder at its defaults for IHP, leaf clusters of 8,
buffers every 100 um) put clk_adc at a mean of 3.83 ns and clk_dec at
4.65 ns, against targets of 2.7 and 3.0 ns. The clk_dec path showed where
the time went:

::

   0.478   0.478 ^ clk_adc (in)                            0.216 pF of wire from the west pin
   1.067   1.544 ^ u_clk_adc_mux.u_mux/X (sg13g2_mux2_2)   0.315 pF, slew 0.996 ns
   0.629   2.265 ^ u_clk_div2.divided$_DFF_P_/Q
   0.802   3.384 ^ u_clk_dec_mux.u_mux/X (sg13g2_mux2_2)

A multiplexer cell drove the whole root net, the tree builder had moved the
multiplexers to their trees' centres, and the divider drove a long wire to
the next scan cell. Each cause got its own fix, judged on the estimates
after the tree. The steps are listed below.

==========================================  ===========  ===========  ====================
Change                                      clk_adc      clk_dec      clk_adc spread
==========================================  ===========  ===========  ====================
First tree                                  3.831 ns     4.646 ns     3.655 to 4.281 ns
Clock wires buffered every 200 um           3.597 ns     4.797 ns     3.368 to 4.328 ns
Tool's own wire length, root buffers        2.777 ns     3.765 ns     2.593 to 3.210 ns
Multiplexer at its pin, tap, divider there  2.656 ns     3.967 ns     2.473 to 3.088 ns
Divider's side loads behind a buffer        2.656 ns     3.182 ns     2.473 to 3.088 ns
Root pads (clk_adc to clk_dec - 0.3 ns)     2.976 ns     3.174 ns     2.793 to 3.408 ns
==========================================  ===========  ===========  ====================

Buffering the clock wires every 200 um added seven repeaters (1.06 ns)
between the pin and the multiplexer, so the tool's own limit (1,471 um)
was kept. In shift the trees were padded on their scan inputs to the
latest one, 4.344 to 4.396 ns. Repair after the tree left clk_adc at
+0.046 ns, hold met at both corners with a 0.03 ns margin (729 hold
buffers, 11,904 um2, 0.9% of the cell area), 92,775 cells and 57.0% of the
core.

These figures rest on placement estimates. Sign-off's extraction of the
routed block later read the clock wires faster (r07), so the trees were
balanced again in the ECO.

2.6 r06, routing and antennas
-----------------------------

Global routing, with 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and
Metal5 held back, ran in 21 s with no overflow. Its congestion report is
listed below.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          245343        124230           50.64%             0 /  0 /  0
   Metal3          431180        204069           47.33%             0 /  0 /  0
   Metal4          608092        103472           17.02%             0 /  0 /  0
   Metal5          691550         73862           10.68%             0 /  0 /  0
   Total          1976165        505633           25.59%             0 /  0 /  0

The repair on the global routes found 33 antenna violations and left none.
Detailed routing (8 threads) went from 17,399 violations after the first
pass to 0 after 6 iterations in about 20 minutes, with 3.77 m of wire and
585,175 vias. The detailed routes then broke the antenna rule on 79 nets,
because they put more Metal2 and Metal3 on some gates than the global
routes had. The antenna stage takes the fill out, repairs on the routed
wires and routes again: 120 diodes and 0 router violations in the first
round, 1 diode in the second, then no violation.

The first detailed route stopped at once because ``-bottom_routing_layer``
is no longer accepted (DRT-0509). The layers now come from
``set_routing_layers``, and detailed routing is a stage of its own that
makes the guides again from the saved global-route stage.
