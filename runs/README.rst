=====================
Rainbowfish-DDC runs
=====================

1 Run table
===========

Each run that decided something is listed below. Timing is at the slow
corner (1.08 V, 125 C) with scan flip-flops, 5% derate and the limits'
uncertainty, with ideal clocks and placement parasitics up to r02. Hold is
repaired after the clock tree, so no hold figure is given before it.

======  ========================  ================  ==========  ===========  ==========  =============  ========  =========  ===========================
Run     Stage reached             Commit            WNS (ns)    TNS (ns)     Hold (ns)   Overflow       DRC       Util.      Cells placed, cell area
======  ========================  ================  ==========  ===========  ==========  =============  ========  =========  ===========================
r01     detailed placement        RTL 75c89f7       -0.621      n/a          not judged  not routed     n/a       53.7%      89,799, 1,227,532 um2
r02     detailed placement        442a3c3           -0.010      -0.014       not judged  not routed     n/a       53.8%      89,780, 1,223,472 um2
r03     signoff lock to mutants   442a3c3           n/a         n/a          n/a         n/a            n/a       n/a        bench 11 of 11, mutants pass
r04     signoff with coverage     e91afa8           n/a         n/a          n/a         n/a            n/a       n/a        bench 12 of 12, 100% lines
r05     clock tree, repair        fb109ef           +0.046 est  0            +0.020 est  not routed     n/a       57.0%      92,775, 1,324,481 um2
r06     detailed route            fb109ef           see r07     see r07      see r07     0              0         57.1%      93,000, 1,325,706 um2
r07     ECO, full sign-off        d6ccbfe           -0.055      -0.199       -0.059      0              0         57.2%      93,395, 1,330,576 um2
r08     ECO again, full sign-off  04164f0           -0.079      -0.230       -0.063      0              0         57.2%      see r08
======  ========================  ================  ==========  ===========  ==========  =============  ========  =========  ===========================

From r05 on, timing is with propagated clocks; "est" marks placement
estimates, and r07 figures are sign-off's, with its extraction, at the
worst corner and mode. Hold is the worst over three corners and both modes.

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

2.7 r07, ECO on the routed block and the first full sign-off run
----------------------------------------------------------------

Sign-off's timing of the routed block before any ECO (``--only timing`` on
the antenna stage's database) showed what the placement estimates had hidden:

::

   fail setup/func/slow_1p08V_125C: -0.24283 ns, coef_capture[1][29] to u_mac_pair1.product_q[65]; 43 endpoints
   fail hold/func/fast_1p32V_m40C: -0.041186 ns, u_dline_q0.write_data[8] to u_dline_q0.u_mem/A_DIN[8]; 13 endpoints
   fail output_hold/shift/slow_1p08V_125C: -0.61656 ns, scan_clk to bb_clk
   fail hold/shift/fast_1p32V_m40C: -0.15142 ns, tx_in[88] to tx_stage1_data[88]; 230 endpoints
   fail slew/func/slow_1p08V_125C: 43 pins over; worst u_coef_bank1.u_mem/A_DIN[15] 1.408 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: clkbuf_0_u_dc_loop.clk_prepare/X 16 (at most 8), clkbuf_1_0_0_clk_tx_root/X 16

The clock wires, read with sign-off's extraction, are faster than the
placement estimate: clk_adc had a mean of 2.570 ns and clk_dec 2.632 ns at
the slow corner, against 2.976 and 3.174 ns estimated. Shift-mode hold had
never been repaired, and bb_clk, which carries scan_clk in shift from the
clk_dec tree's upper levels, reached its pin 0.6 to 0.9 ns before the
registers' mean arrival that its hold counts from.

The ECO (``flow/eco.tcl`` in func, ``flow/eco_shift.tcl`` in shift) reads
sign-off's SPEF for each corner. In func it padded the trees (clk_adc 2.751,
clk_dec 3.035, clk_ring 2.693, clk_tx 2.787 ns), padded the SRAM clock tree
to a 0.2 ns lead (SRAM pins 2.365 to 2.605 ns against registers 2.577 to
3.031 ns), split the three clock buffers that drove 16 sinks, and ran
repair_design, setup repair and hold repair. In shift it put six delay cells
ahead of bb_clk's output buffer (hold slack -0.866 to +0.039 ns) and
repaired hold, with 150 more hold buffers, 947 in all (15,464 um2, 1.2% of
the cell area). The changed nets were then routed again.

The full run (``signoff run signoff/ddc.toml --record``, flow at commit
d6ccbfe, RTL at 3a31dcf) gave the results below.

::

   PASS  lock, design, bench (18 of 18), placement, structure, size, antenna, grid
   FAIL  parasitics   7 of 92897 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  crossings    771 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/slow_1p08V_125C: 43 pins over; worst u_coef_bank1.u_mem/A_BM[23] 1.526 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: u_coef_bank1.u_mem/A_DOUT[0] 87.68 fF (at most 64)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.055455 ns, product_tag[1] to acc_q[114]; 5 endpoints
                      hold/func/fast_1p32V_m40C: -0.038842 ns, coef_write_lanes[1] to u_coef_bank0.u_mem/A_BM[16]; 1 endpoint
                      hold/shift/fast_1p32V_m40C: -0.059422 ns, tx_in[86] to tx_stage1_data[86]; 17 endpoints
   PASS  macros, coverage, equiv, mutants, constrained, exceptions, sdc, power, rtl, ir
   PASS  drc          3 of 3 items passed, 2626 s (the kit's decks; the SRAMs are black boxes)
   FAIL  clocks       slew/func/typ_1p20V_25C: 216.23 ps (at most 150), u_halfband.booth_one[9]/CLK; 1 of 7447 pins
   FAIL  gatesim      final/test=workload: fails from seed1: corrupted or extra output 0; 11 runs alike
   FAIL  routing      opens: 7 of 92898 signal nets open
   FAIL  lvs          opens: 7 opens, the same nets

Four causes account for most of it.

- The 7 opens (routing, lvs, parasitics) are nets whose pins changed
  connection in the ECO with no cell moved or resized. The ECO compared
  cells, so their old wires stayed. The ECO now compares each net's pins
  with their cells' masters, places and orientations (commit 04164f0).
- The SRAM input slew comes from hold cells, which are weak, placed at the
  drivers and driving long wires into the bank pins. repair_design now runs
  after the last hold repair.
- The crossings were not listed for the check. ``signoff/ddc.crossings.toml``
  names the synchronizers, the three resets and the held words, and
  ``--only crossings`` then passed 9 of 9 on the same layout.
- The final netlist fails every functional run from one of its four start
  states (seed 1): the first bb_valid cycle carries a value that no output
  should have, and the 9,795 outputs after it all match. The synthesized
  netlist passes from all four starts, and equivalence passes. The start
  state that causes it is not found yet; a register without reset that
  reaches bb_valid or the output word in the first cycles after reset is
  the first suspect.

The remaining setup miss (-0.055 ns, channel filter accumulator) and the
hold misses of 35 to 59 ps are within what a second ECO round repairs; the
clock-pin slew at the typical corner is one leaf net in the half-band.

Not measured in r07: the hold table and the clock report, which refuse a
layout with unannotated nets and so failed on the opens; the scan shift run
passed on its netlist (271 s, five reset cases).

2.8 r08, the ECO mended and a second full run
---------------------------------------------

The ECO was run again from the antenna stage with the fixes of r07 (flow at
commit 04164f0, crossings at 8e84cdc): each net whose pin signature changed
was routed again (1,333 nets, against 23,375 nets of changed cells before),
and repair_design ran after the shift hold repair. The same full run
(``signoff run signoff/ddc.toml``, on this layout) gave the results below.

::

   PASS  lock, design, bench, placement, structure, size, grid, antenna, coverage, parasitics
   PASS  crossings (9 of 9), equiv, mutants, constrained, exceptions, gatesim (24 of 24), sdc
   PASS  power (183.9 mW), routing (6 of 6), rtl, ir, lvs (11 of 11), drc, record
   FAIL  electrical   slew: 40 pins over; worst u_coef_bank1.u_mem/A_BM[23] 1.558 ns (at most 0.5952)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.078632 ns, u_mac_pair0.product_first to acc_q[78]; 7 endpoints
                      hold/func/slow_1p08V_125C: -0.063103 ns, coef_write_lanes[1] to u_coef_bank0.u_mem/A_BM[16]; 1 endpoint
                      hold/shift/fast_1p32V_m40C: -0.037887 ns, tx_in[95] to tx_stage1_data[95]; 12 endpoints
   FAIL  clocks       slew/func/typ_1p20V_25C: 228.81 ps (at most 150), u_halfband.booth_one[9]/CLK; 1 of 7447 pins

The run ended ``SIGNOFF FAIL ddc (not signed off): 27 passed; failed: slack,
clocks, electrical``, before signoff/pending was written. The opens and the
parasitics misses are gone, LVS and DRC are clean, and the final
netlist now passes every run from all four starts. The r07 failure from one
start did not recur, but its cause was not found, so it stays a weakness
(section 4).

The SRAM pin slew is a placement fault, not a repair one. The forty pins are
bank 1's inputs, which face south, and their drivers (buf_1 cells that
repair_design added) sit north of the bank pair, at y = 877 to 888 um
against the bank at y = 618 um. The routed nets go round both banks, which
the placement estimate that repair_design uses does not see. Bank 1's write
registers need a place south of the banks.

The project's own scripts on this layout, with sign-off's parasitics, are
listed below (excerpts in r08_hold_table.txt and r08_clock_report.txt).

==========================  ======  ==================================================================
Script                      Result  Figures
==========================  ======  ==================================================================
clock report                FAIL    func skew 0.43 (clk_adc), 0.35 (clk_dec), 0.02 (clk_tx), 0.20 ns
                                    (clk_ring) at slow; insertion 2.659, 2.887, 2.594, 2.553 ns; shift
                                    over all registers 0.837 ns at slow, against 0.6 ns
hold table                  FAIL    macro pins -0.063 ns (func, slow); shift at fast -0.038 ns; 947 hold
                                    buffers, 15,464 um2, 1.16% of the cell area
clk_adc to clk_dec skew     pass    0.374 ns at slow over 913 crossing pairs
SRAM pins to neighbours     pass    0.466 ns at slow
routing layers, TopMetal2   pass    no shape above Metal5 on signal nets, none on TopMetal2
GDS                         pass    0 TopMetal2 shapes, 0 TM2.bR places, outline equals the die
floorplan                   pass    outline, utilization, pin edges, macro orientation, chains
drop sources                pass    392 VDD and 435 VSS points match the layout
four-state reset run        pass    four runs, both divider phases
scan shift                  pass    7,447 flip-flops in 8 chains, five reset cases, 203 s
==========================  ======  ==================================================================

The shift skew comes from the shift pads, which were set on placement
estimates at the tree stage and not renewed in the ECO: in shift at slow
clk_dec arrives at a mean of 3.00 ns, clk_adc at 3.35 ns and clk_tx at
3.65 ns.

What to try next, in this order: place bank 1's write registers south of
the banks; renew the shift pads in the ECO's shift session; a second ECO
round for the last setup (79 ps) and hold (63 ps) misses; split the one
clock leaf over 150 ps. The congestion map is the global router's table in
r06; no picture of it was made.

3 RTL freeze
============

The RTL is frozen at commit 3a31dcf, the last commit that changed rtl/.
None of the runs r04 to r07 called for an RTL change: setup misses after
the ECO are 55 ps in the channel filter's accumulator, which layout
repair reaches, and coverage and mutants passed without one. The gate-level
failure from one start state (r07) is the open item that may still call
for one, if its cause is a register that lacks a reset. After the freeze an
RTL change needs a reason from a report, a review finding or a failing
test, and is recorded here with that reason.

4 Known weaknesses
==================

The weaknesses known at this point are listed below.

- The r07 final netlist failed every functional run from one of four start
  states with one extra output in the first bb_valid cycle; r08's netlist
  passes from all four. The cause was not found, so a start state that
  exposes it may still exist.
- The insertion pads and the shift pads are set by mean arrival, with
  coarse delay cells (0.05 ns tolerance, up to one cell over).
- The flow's own reports after routing (final_summary.txt) extract with one
  nominal corner in a two-corner session; only sign-off's figures and the
  scripts that read its parasitics are quoted here.
- The ECO reads sign-off's SPEF of the layout before it, so nets that it
  creates are timed without wires until the next extraction.
- Shift-mode hold is repaired in the ECO only; the tree-stage repair sees
  only the functional mode.
- The fast SRAM views are at -55 C and are estimates for the -40 C corner.
- Port valid registers clear from a reset synchronized on assertion, which
  leaves the one-cycle window of specification section 4.3.
- Three mutants survive (r04), two of them by the specification's freedom.
- The Liberty views have no arcs for the bb interface (Rainbowfish-DDC
  integration notes, section 1.3).
