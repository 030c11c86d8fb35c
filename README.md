# Rainbowfish-DDC

Rainbowfish-DDC is the digital down-converter behind a radio's quadrature
bandpass sigma-delta modulator. It takes eight complex 4+4-bit samples per
clk_adc cycle (1.136 GS/s at 142 MHz), corrects the modulator's I/Q mismatch,
mixes the channel to zero frequency with a parallel NCO, decimates it through
a polyphase CIC, a half-band filter and a time-shared FIR of three MAC pairs
(decimation D = 1 to 32), removes residual DC and delivers 16+16-bit samples
on the divided clock clk_dec. It also carries the TX sample bus through two
register stages and a node of the chip's configuration ring. The block is
hardened once in IHP SG13G2 as the flat level `ddc`, 2,205.72 x 1,477.98 um
(2,302.20 x 1,542.24 um for the 150 MHz grade, release 2.0) with eight SRAM
macros, and placed twice on the chip.

<img src="runs/r20_final.png" alt="Routed layout of run r20, the closing run of release 1.0" width="440">

## Status

| Release | Commit | Layout | Sign-off | State |
|---|---|---|---|---|
| 1.0 | f6e5b7b | r20, `make signoff` from an empty build folder | `SIGNOFF PASS ddc: 28 passed`; `--release` 30 passed | signed off |
| 1.1 | 068d09a | r22, `make signoff RELEASE=1` from an empty build folder, through 1.0 and the ECO (the layout of r21, byte for byte) | `SIGNOFF PASS ddc-eco: 31 passed` with `--release`; 1.0 beside it `SIGNOFF PASS ddc: 30 passed` | signed off |
| 2.0 (150 MHz) | e0b078b | r32, `make signoff-150 RELEASE=1` from a fresh clone into an empty build folder | `SIGNOFF PASS ddc-150: 30 passed` (full, the kit's extra DRC rules included); `--release` `SIGNOFF PASS ddc-150: 30 passed` | signed off |
| 1.2 (reset rules) | 097610a | r43: 1.0's flow on the new RTL from synthesis (1686c34), 1.1's ECO with its slew check (097610a); `make signoff RECORD=1 ONLY_ECO=1` at eaf4803, then `--release` at 52d33e4 | `SIGNOFF PASS ddc-eco: 30 passed` (full, the kit's extra DRC rules included); `--release` `SIGNOFF PASS ddc-eco: 31 passed`; the own checks of that time pass, the start states when run alone | not signed off: its GDS breaks the kit's antenna rule on two SRAM nets, which sign-off does not see (signoff/pending, antenna-1.2) |
| 2.1 (150 MHz, reset rules) | 0fa71d4 | r44, `make signoff-150 RECORD=1 RELEASE=1` in r42's build folder (built from synthesis at 1686c34 and 6a9bf7b), the clock step and all after it run again | `SIGNOFF PASS ddc-150: 29 passed` (full, the kit's extra DRC rules included); `--release` `SIGNOFF PASS ddc-150: 30 passed`; the own checks of that time pass | not signed off: its flow puts no diode at the SRAM pins, and on its layout built again the strict antenna check and the diode check fail (signoff/pending, antenna-strict-2.1 and macro-diodes-2.1) |
| 1.3 (antenna diodes) | 901f3d5 | r45: 1.0's flow from synthesis with a diode at every SRAM pin (fbc87d2), 1.1's ECO on it; `make signoff RELEASE=1` at 62428c3, the record renewed by `--record --only` and `--release` run again at 901f3d5 | `SIGNOFF PASS ddc-eco: 31 passed` with `--release` (DRC without the kit's extra rules); strict antenna check: no gate above 220, two at 201.7 stand; 2 of 1,516 SRAM pins without a diode; 1.0's layout beneath it `SIGNOFF PASS ddc: 30 passed` with `--release` | not signed off: the diode check fails on 2 SRAM pins, and the start states of 1.0's layout beneath it have not passed in a run (signoff/pending, macro-diodes-1.3 and start-states-1.3) |
| 1.4 (SRAM diodes kept through every edit) | 121900f | r46: `make signoff RELEASE=1` in a fresh clone of 121900f, in r45's build folder (the stages up to the detailed route kept by their keys; the antenna stage, the ECO loop and 1.1's ECO run again) | `SIGNOFF PASS ddc-eco: 31 passed` with `--release` (DRC without the kit's extra rules); 1.0's layout beneath it `SIGNOFF PASS ddc: 30 passed` with `--release`; every SRAM pin and gate with its diode; strict antenna check on both GDS files: no gate above 220, two at 201.7 stand | not signed off: the ECO layout's clock report (clk_dec skew 0.604 ns, shift spread 0.609 ns, against 0.6 ns) and 1.0's start states in the run (16 of 18) (signoff/pending, clock-report-1.4 and start-states-1.4) |
| 1.5 (ECO clock step judged by arrival) | d0b4a3e | r47: `make signoff RELEASE=1` in a fresh clone of d0b4a3e, in r46's build folder (1.0's layout, r46's, and the ECO's stages before its clock step kept by their keys; the clock step and all after it run again) | `SIGNOFF PASS ddc-eco: 31 passed` (full, the kit's extra DRC rules included); `--release` `SIGNOFF PASS ddc-eco: 31 passed`; 1.0's layout beneath it `SIGNOFF PASS ddc: 30 passed` with `--release`; every SRAM pin and gate with its diode; strict antenna check on both GDS files: no gate above 220, two at 201.7 stand; the own checks of both layouts pass in the run (19 of 19 steps) | signed off |
| 2.2 (150 MHz, SRAM diodes kept) | d0b4a3e | r48: `make signoff-150 RELEASE=1` in a fresh clone of d0b4a3e, in r46's build folder (the grade's stages up to the antenna stage kept by their keys; the ECO loop and all after it run again) | `--release` `SIGNOFF PASS ddc-150: 30 passed` (DRC without the kit's extra rules); every SRAM pin and gate with its diode; strict antenna check: no marker; the own checks pass in the run; the full run with the kit's extra DRC rules stopped before its end | not signed off: make signoff-150 ended 11 steps passed and 1 failed, the full sign-off run, stopped after its LVS for want of time |

**Releases 1.2 and 2.1 carry the reset rules.** They are 1.1 and 2.0 with
the reset rules of the specification, section 4.3: a reset's asynchronous
assertion reaches only a port's valid bit, never a port's data bits or a
multi-bit crossing, and never the load enable or the data of a word held
for another clock to capture. A ring word or baseband sample taken with its
valid bit high is whole, COMMIT_COUNT, IGNORED_COUNT and FIFO_FULL never
read a value that did not exist, and SNAP_READY and RB_READY never rise
with a word that was not captured. The RTL change is in rtl/, which 1.1
and 2.0 share with 1.0, so 1.2 is built by `make signoff` (1.0's flow on
the new RTL, then 1.1's ECO on it) and 2.1 by `make signoff-150`. The
project's check of the rule, `make reset-reach` (scripts/reset_reach.py),
reports 15 findings on the RTL of 4a8f8e0, 5 on that of 1f74439 (the
snapshot and read-back words and the Gray counts' sources) and none on
the three source trees since 4b1c679, with the coefficient FIFO exempt by
name for the reason that the specification gives; `make
test-reset-reach-bad` puts four of the faults back and must see them.
Releases 1.0, 1.1 and 2.0 build from their own commits, listed above, and
no longer from the head of main. No script or patch of an earlier ECO was
retired: 1.2 takes 1.1's ECO (eco/) on its new 1.0 layout, and 2.1 all of
the grade's patches (grade/). The layouts of r36 (2.1, bf9023c) and r37
(1.2, d116ca1) are of the RTL before the held-word rule and are not
releases.

**Releases 1.4 and 1.5 carry antenna diodes at the SRAMs, kept through
every edit.** The kit's antenna rule is judged on the GDS, with each SRAM's
own metal and gates and with a driver or diode counted only from the
metal that joins it. Sign-off's antenna check and check_antennas read
the routed database, which holds neither, and do not see these nets. The
route stage puts an sg13g2_antennanp beside each SRAM input pin (1,516)
and beside each gate that an SRAM output drives (192) before global
routing (flow/macro_diodes.tcl). Every later step that edits nets gives
each target that its edit left without a diode on its net a new one,
legalizes it and routes its net (flow/macro_diode_repair.tcl): the
antenna stage, after the route stage's repair on the global routes; each
round of the ECO loop; release 1.1's ECO; and the grade's hold and clock
steps. Three own checks judge it, each in make signoff's layout lanes:
`make antenna-strict` (scripts/antenna_strict.py) runs a run-time copy
of the kit's antenna deck that counts a diffusion only from the layer
that joins it, on the GDS with the SRAMs' layout, and lets a metal ratio
up to 220 stand, listed; `make check-macro-diodes` finds a diode on each
target's net within 100 um of a pin and 50 um of a gate; and `make
test-macro-diodes-repair` takes an SRAM pin off its diode's net as a
repair does, and needs the diode check to fail on that database and to
pass after the flow's repair. Their bad-input tests are `make
test-antenna-strict-bad` (four small GDS cases, in CI) and `make
test-macro-diodes-bad`. Release 1.5 is release 1.2's RTL and ECO on this
flow, commit d0b4a3e. Its ECO's clock step (eco/clock.tcl, 3a4259b) hangs
no new register on a leaf that drives a deeper leaf's buffer, and gives
each split leaf buffer the CTS buffer that makes its tree's latest
register arrival earliest on placement estimates at the slow corner,
within the tree builder's slew limit. Its layout, r47 (runs/README.rst,
section 2.46), was made by `make signoff RELEASE=1` in a fresh clone of
d0b4a3e, in the build folder of r46: 1.0's layout, whose inputs are
r46's, and the ECO's stages before the clock step were kept by their
keys, and the clock step and all after it ran again. The four split
buffers on the DC loop's update tree took sg13g2_buf_4, the four on the
clk_ring and snapshot trees kept sg13g2_buf_16. Sign-off passed both
layouts with `--release`: `SIGNOFF PASS ddc-eco: 31 passed` (lock,
record 16 of 16 against runs/signoff.csv, frozen 7 of 7, goals 6 of 6
with 637 cells added and none moved, removed or resized, slack 36 of 36,
clocks 19 of 19, electrical 19 of 19, antenna, DRC 3 of 3 without the
kit's extra rules, LVS 11 of 11) and, for 1.0's layout beneath it,
`SIGNOFF PASS ddc: 30 passed`. A full run of the ECO layout after
it, the kit's extra DRC rules included, passed too: `SIGNOFF PASS
ddc-eco: 31 passed`, DRC 3 of 3 in 5,770 s (runs/r47_signoff.txt).
Setup +0.006 ns
(func, slow, into u_chfilt.u_mac_pair0.product_q[54]) and hold
+0.029 ns (shift, fast) at the worst corners, power 190.63 mW. Every
SRAM input pin and every gate on an SRAM output has a diode on its net
in both layouts (farthest 79.39 um from a pin and 35.30 um from a gate),
and the strict antenna check passes both GDS files with no gate above
220 and two at 201.7 standing (runs/r47_antenna.txt). The run ended with
19 of 19 steps passed: the own checks of both layouts, each with its
bad-input test, among them 18 of 18 start states on each layout and the
ECO layout's clock report, which reads a clk_dec skew of 0.590 ns and a
shift spread of 0.595 ns against 0.6 ns (runs/r47_clock_report.txt).
**Release 1.5 is signed off.**

**Releases 1.2, 1.3, 1.4 and 2.1 are not signed off.** Each passed the
sign-off command, and each fails one of the project's own checks; each
miss stands in signoff/pending with its figure. Release 1.4 (121900f,
r46, runs/README.rst, section 2.45) is release 1.5 with the ECO's clock
step before 3a4259b: three sg13g2_buf_16 split buffers on the DC loop's
update tree and a new register on the leaf above u_dc_loop.out_count[3]
made that register 0.026 ns later than on 1.0's layout, and the clock
report read a clk_dec skew of 0.604 ns and a shift spread of 0.609 ns,
against 0.6 ns (clock-report-1.4); 1.0's start states gave 16 of 18 in
its run, 2 at the 120 s wall-clock limit that the script had then
(start-states-1.4). Release 1.2's GDS
(r43) reads 254 on Metal3 at u_chfilt.u_dline_i2.u_mem B_ADDR[4] and 227
on Metal2 at B_ADDR[6], against the technology LEF's 200 (antenna-1.2).
Release 1.3 (r45) placed the SRAM diodes only before global routing, and
2 of its 1,516 SRAM input pins, u_coef_bank1 A_BM[20] and u_dline_i0
A_DIN[9], lost theirs to the route stage's repair and the ECO loop
(macro-diodes-1.3); the start states of 1.0's layout beneath it did not
pass in its run, 8 of 18 simulations at the 120 s wall-clock limit that
the script had then, and were not run again (start-states-1.3). Release 2.1's flow puts
no diode at the SRAM pins: its layout built again from a clean clone of
0fa71d4 by `make g150-gds` fails the strict antenna check, with 4 gates
above 220 (235.6 up to Metal2) in u_chfilt.u_dline_i2.u_mem
(antenna-strict-2.1), and the diode check, with 1,498 of 1,516 pins and
all 192 gates on SRAM outputs without a diode (macro-diodes-2.1). The
grade with the diodes and their repair is release 2.2, laid out as r48
(runs/README.rst, section 2.47) by `make signoff-150 RELEASE=1` in a
fresh clone of d0b4a3e: its hold step put back 5 SRAM diodes on nets
that its hold buffers split, every SRAM pin and gate keeps its diode
(farthest 78.71 and 38.80 um), the strict antenna check finds no marker
(runs/r48_antenna.txt), and sign-off passed it with `--release`:
`SIGNOFF PASS ddc-150: 30 passed`, record 16 of 16, setup +0.078 ns and
hold +0.008 ns at the worst corners, power 222.32 mW
(runs/r48_signoff.txt). Every own check in its lanes passed with its
bad-input test. The full run with the kit's extra DRC rules was stopped
during its DRC, after LVS 11 of 11 and slack 36 of 36, for want of time
in the session, so the run ended with 1 step failed and **release 2.2 is
not signed off** until that run passes. Releases 1.0,
1.1 and 2.0 were laid out without SRAM diodes, and their GDS files have
not been judged by the strict antenna check.

**Release 2.1's layout and sign-off.** Its layout, r44 (runs/README.rst,
section 2.43), ran `make signoff-150 RECORD=1 RELEASE=1` at 0fa71d4 in
the build folder of r42, which had built the grade's layout from
synthesis in an empty folder at 1686c34 and 6a9bf7b; the stages whose
inputs 0fa71d4 leaves unchanged were kept, and the clock step and all
after it ran again. The clock step, after the hold step, pads clk_tx at
its multiplexer's functional input and the registers under the setup
margin on sign-off's extraction, then trims the pads in front of the
multiplexer on the extracted wires, each trim routed and judged again,
and keeps the routed result nearest the targets. Sign-off passed the
layout in full, the kit's extra DRC rules included (`SIGNOFF PASS
ddc-150: 29 passed`), and then with `--release` (`SIGNOFF PASS ddc-150:
30 passed`, lock 3 of 3, record 16 of 16 against the ddc-150 rows of
runs/signoff.csv that the full run wrote); the verdicts are in
runs/r44_signoff.txt. Setup +0.034 ns and hold +0.030 ns at the worst
corners, power 222.2 mW. The whole run ended with 12 steps passed and
none failed, and the project's own checks of that time passed on the
layout, each with its bad-input test: feed points, floorplan (198 of 198
TX registers in the corridor), routing layers, GDS, four-state, scan
shift (9,157 flip-flops in 8 chains), 18 of 18 start states, the hold
table (963 hold cells, 1.03% of the cell area, runs/r44_hold_table.txt),
the views, and the clock report (runs/r44_clock_report.txt), which reads
clk_adc 2.835, clk_dec 3.071, clk_tx 2.806 and clk_ring 2.557 ns, each
inside its window, the crossing pair 0.322 ns and the shift spread 0.468
ns. Release 2.1 is commit 0fa71d4.

**Release 1.2's layout and sign-off.** Its layout, r43 (runs/README.rst,
sections 2.42 and 2.43), is 1.0's flow on the new RTL, built from
synthesis in an empty build folder at 1686c34, with 1.1's ECO laid on it
at 097610a, which checks the slew of the nets it changes and gave
scan_mode, a port's net across the block, one repeater. `make signoff
RECORD=1 ONLY_ECO=1` at eaf4803, whose layout inputs are 097610a's,
judged the ECO layout in full with the kit's extra DRC rules: `SIGNOFF
PASS ddc-eco: 30 passed`. `signoff run signoff/ddc_eco.toml --release`
then passed it at 52d33e4: `SIGNOFF PASS ddc-eco: 31 passed` (lock 2 of
2, record 16 of 16 against r43's rows of runs/signoff.csv); both verdicts
are in runs/r43_signoff.txt. Setup +0.067 ns and hold +0.018 ns at the
worst corners, no pin over a slew, load or fanout limit (worst slew
0.586 ns against 0.595 ns, at an SRAM address pin), 637 cells added and
none moved, removed or resized, power 190.6 mW. The project's own checks
of that time passed on the same layout: feed points, floorplan, routing layers, GDS,
four-state, scan shift (7,756 flip-flops in 8 chains), the hold table
(1,005 hold cells, 1.19% of the cell area, runs/r43_hold_table.txt) and
the clock report (runs/r43_clock_report.txt: every insertion inside its
window, crossing pair 0.191 ns, shift spread 0.596 ns against 0.6 ns),
each with its bad-input test, and the views (0.0 ps from the database in
both modes at the three corners, the models within 0.1 ps of the flat
result). The start states failed in the full run: 10 of 18 simulations
met the limit of 120 s of wall time that the script had then while DRC and other runs
loaded the machine; run again alone on the same netlist, the same command
passed 18 of 18. Three lane steps (the views and the bad-input tests of
the hold table and clock report) were stopped for memory and run again
alone with the same make targets. Release 1.2's layout inputs are those
of 097610a; the commits after it change only the clock step of the 150 MHz
grade, the run record, its excerpts in runs/ and the documents.

**Release 1.0 is signed off.** The closing run r20 ran `make signoff RECORD=1` from a
fresh clone of commit cca7e1b into an empty build folder, with no step
taken by hand from synthesis to the verdict (runs/README.rst, section
2.24). Sign-off passed it: `SIGNOFF PASS ddc: 28 passed`, with setup +0.091 ns
and hold +0.017 ns at the worst corners, DRC 3 of 3 and LVS 11 of 11. Its
ECO loop ended clean after two rounds. The project's own checks on the
same layout passed: the ECO loop's verdict, feed points, floorplan,
routing layers, GDS, scan shift through all eight chains, the four-state
reset run, 18 of 18 gate-level runs from many start states, the hold table
(runs/r20_hold_table.txt), the clock report (runs/r20_clock_report.txt)
and the hand-off views (runs/r20_views.txt), and so did the bad-input
tests of routing, GDS, scan shift, four-state, start states, hold table,
clock report and views. On the same layout `signoff run
signoff/ddc.toml --release` passed: `SIGNOFF PASS ddc: 30 passed` (lock 2
of 2 against the locked limits, record 16 of 16 against runs/signoff.csv,
DRC 3 of 3). As a release of over 10,000 cells it leaves out the kit's
extra DRC rules, which the closing run's sign-off ran and passed; neither
run checks density. Release 1.0 is commit f6e5b7b. Its flow, RTL,
constraints and sign-off configuration are those of cca7e1b, which r20
ran, and every stage key of r20's build folder matches the files of this
commit too, so `make gds` at f6e5b7b rebuilds the 1.0 layout unchanged.

**Release 1.1 is signed off.** It adds the read-only register SNAP_SAT
(0x047), the count of outputs that either limiter acted on, by a
functional ECO on the 1.0 layout (integration notes, section 10). Its RTL,
model, bench and cases are 1.0's with the patches in eco/ applied to a copy
under build/eco/, and its ECO is the scripted stage of eco/layout.mk, with
its own sign-off configuration, signoff/ddc_eco.toml (the same limits, a
frozen 1.0 layout and goals on the cells added, moved and removed). The
release run r22 ran `make signoff RELEASE=1` from a fresh clone of 068d09a
into an empty build folder, with nothing done by hand: 1.0 to GDS, the ECO
on it, both configurations with `--release`, and the project's own checks
on both layouts, in 5 h 12 min (runs/README.rst, section 2.26). Both
layouts are byte for byte those of r20 and r21 (final netlist and DEF).
Sign-off passed both: `SIGNOFF PASS ddc-eco: 31 passed` (lock, frozen 7 of
7, goals 6 of 6 with 654 cells added and none moved, removed or resized,
equivalence with the patched RTL's synthesis, RTL match with the patched
RTL, slack 36 of 36, clocks 19 of 19, DRC 3 of 3, LVS 11 of 11, record 16
of 16 against runs/signoff.csv) and `SIGNOFF PASS ddc: 30 passed`. As
releases of over 10,000 cells these runs leave out the kit's extra DRC
rules, which the full runs of r20 and r21 ran and passed on the same
layouts; no run checks density. The project's own checks passed on both
layouts: feed points, floorplan, routing layers, GDS, scan shift (7,748
flip-flops in eight chains in 1.1), four-state, 18 of 18 start states, the
hold table, the clock report and the hand-off views, with the bad-input
tests of routing, GDS, scan shift, four-state, start states, hold table,
clock report, views and the ECO stage. Release 1.1 is commit 068d09a,
the commit that r22 ran; the commits after it change only the run record,
its excerpts in runs/ and the documents.

**Release 2.0, the 150 MHz speed grade, is signed off.** It is release
1.1 with clk_adc at 6.667 ns and clk_dec at 13.334 ns, the same function,
ports, modes and bench, laid out again from synthesis (specification,
section 11; integration notes, section 11). Its sources are the project
with eco/ and grade/ patches applied to a copy under build/g150
(`make g150-source`), so that 1.0 and 1.1 built from files that stayed as
released up to the reset rules: in a fresh clone of fce6b12 every stage key of 1.0 (16) and of
1.1's ECO layout (8) equals that of a fresh clone of 068d09a, release
1.1's commit. The release run r32 ran `make signoff-150 RELEASE=1` from a
fresh clone of e0b078b into an empty build folder, with the locked files
beside the clone and nothing done by hand, in 8,684 s (2 h 25 min)
(runs/README.rst, section 2.36): the grade's layout to GDS, `signoff run
signoff/ddc_150.toml` in full (the kit's extra DRC rules included) and
then with `--release`, and the project's own checks on the same layout.
Sign-off passed both: `SIGNOFF PASS ddc-150: 30 passed` and `SIGNOFF PASS ddc-150: 30 passed`
with `--release` (lock 3 of 3 against the locked limits, record 16 of 16
against runs/signoff.csv's ddc-150 rows). The own checks passed: the ECO
loop (clean before round 2), feed points, the floorplan with 198 of 198
TX registers in the TX corridor, routing layers, GDS, four-state, scan
shift through 9,149 flip-flops in 8 chains in five reset cases, 18 of 18
start states, the hold table, the clock report with every tree inside
its insertion window, and the views, with the bad-input tests of each.
Release 2.0 is commit e0b078b; the commits after it change only the run
record, its excerpts in runs/ and the documents.

The grade got there in these steps:

- The case generator takes the period (`--period`), and the grade's cases
  (tests/cases/g150) are generated at 6,667 ps under the same test names;
  at 7,042 ps the generator still reproduces 1.0's and 1.1's cases byte
  for byte, and CI checks all three sets.
- Every figure that depends on a period comes from the design description
  (grade/1-flow.patch and the simulation and views scripts), and the
  synthesis delay target is 4,125 ps.
- The failing classes were read from release 1.1's routed layout with
  sign-off's extraction (r23: -0.273 ns, 57 endpoints), and each was fixed
  at its cause and judged on a routed and extracted trial: a register in
  each MAC pair's multiplier tree (grade/2-rtl.patch, r25), a carry-save
  register in the half-band's tree (3-halfband.patch, r26) and carry-save
  MAC accumulators (4-accumulator.patch, r27). RTL freeze and outline are
  in runs/README.rst, section 3.1.
- The first full pass, r28 (runs/README.rst, section 2.32), failed only
  record, with setup +0.0032 ns, and of the own checks the floorplan (2 of
  198 TX registers outside their corridor).
- Closure (sections 2.33 to 2.36): the antenna repair on the global routes
  runs a pass a call and sets the fixed cells FIRM again after each, so
  the TX registers stay put (grade/5-closure.patch); clk_dec is padded to
  1.1's mean, and a pad cell that would overshoot by more than the
  tolerance gives way to a smaller one; the lane offsets are added in two
  cycles (grade/6-offsets.patch, after the freeze, with its own check in
  CI), and the ECO rounds repair setup to a 0.03 ns margin; the repair on
  the global routes works to slew and load margins of 45% and 30%, which
  cover the coupling of the read-back nets round the coefficient banks.

<img src="runs/r32_final.png" alt="Routed layout of run r32, the release run of release 2.0" width="440">
<img src="runs/r44_final.png" alt="Routed layout of run r44, the layout of release 2.1" width="440">

The figures below come from r32 (commit e0b078b, release 2.0) and r44
(commit 0fa71d4, release 2.1), against the grade's limits
(signoff/ddc_150.toml); timing is sign-off's, on its own extraction of the
routed block.

| Target | Limit | 2.0, measured on r32 | 2.1, measured on r44 | State |
|---|---|---|---|---|
| Sustained output rate at D = 1 | 500 per 1,000 clk_adc cycles | 500 | 500 | met |
| Testbench, gate-level and start-state runs | all pass | bench 18 of 18 on the grade's cases, gatesim 24 of 24, start states 18 of 18 | bench 18 of 18 on the grade's cases, gatesim 24 of 24, start states 18 of 18 | met |
| Coverage; mutants | 90%; 85% and 70% | 99.25% of lines, 98.94% of branches; 29 of 30 (96.7%) and 18 of 20 (90%) | 99.27% of lines, 98.48% of branches; 29 of 30 (96.7%) and 18 of 20 (90%) | met |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL match 6 of 6, structure 6 of 6, crossings 9 of 9 | equivalence 6 of 6, RTL match 6 of 6, structure 6 of 6, crossings 9 of 9 | met |
| Cells, synthesized, buffers aside | 93,000 | 81,516 (87,235 with buffers and ties), 9,149 flip-flops | 81,555 (87,241 with buffers and ties), 9,157 flip-flops | met |
| Outline | 52% at 1.5:1 from the grade's netlist; die at most 3,551,000 um2 | 2,302.20 x 1,542.24 um, 3,550,545 um2; 57.6% of the core after routing | the same; 57.7% of the core after routing | met |
| Setup, func, slow / typ / fast | 0 ns or more | +0.033 / +2.145 / +2.544 ns (worst at an SRAM read, u_chfilt.u_dline_q2.u_mem/B_DOUT[1]) | +0.034 / +2.166 / +2.551 ns (worst at an SRAM read, u_chfilt.u_coef_bank1.u_mem/A_DOUT[27]) | met |
| Setup, shift, slow / typ / fast | 0 ns or more | +6.195 / +6.374 / +6.552 ns | +5.971 / +6.244 / +6.463 ns | met |
| Hold, func, slow / typ / fast | 0 ns or more | +0.118 / +0.105 / +0.028 ns | +0.113 / +0.069 / +0.032 ns | met |
| Hold, shift, slow / typ / fast | 0 ns or more | +0.025 / +0.028 / +0.021 ns | +0.051 / +0.038 / +0.030 ns | met |
| Skew within each domain, func, slow | 0.6 ns | clk_adc 0.375, clk_dec 0.262, clk_tx 0.017, clk_ring 0.169 ns | clk_adc 0.468, clk_dec 0.228, clk_tx 0.014, clk_ring 0.198 ns | met |
| Skew over all registers, shift | 0.6 ns | 0.400 ns at slow | 0.468 ns at slow | met |
| Skew at the clk_adc to clk_dec crossings | 0.6 ns | 0.430 ns (worst of 914 pairs, slow); crossing hold +0.453 ns at fast | 0.322 ns (worst of 914 pairs, slow); crossing hold +0.385 ns at fast | met |
| Insertion, func, slow | 2.7 ns, clk_dec 3.0 ns, within 10%; release 1.1's mean within 0.05 ns | clk_adc 2.844 (1.1: 2.844), clk_dec 3.072 (3.086), clk_tx 2.805 (2.774), clk_ring 2.628 ns (2.595) | clk_adc 2.835 (1.1: 2.844), clk_dec 3.071 (3.086), clk_tx 2.806 (2.774), clk_ring 2.557 ns (2.595) | met |
| Clock slew at typical | 150 ps | 44.1 ps at the worst register clock pin (sign-off); no tree pin over 150 ps, worst 97.1 ps (clock report) | 37.1 ps at the worst register clock pin (sign-off); no tree pin over 150 ps, worst 94.5 ps (clock report) | met |
| Port budgets (integration notes, sections 5 and 11.1) | met at every port | worst input setup +1.424 ns (adc_data), output setup +1.741 ns (tx_out), output hold +0.071 ns (bb_clk, shift), input hold +0.021 ns (ring_in_data, shift) | worst input setup +1.460 ns (hop_strobe), output setup +1.897 ns (tx_out), output hold +0.127 ns (bb_clk, shift), input hold +0.032 ns (ring_in_data, shift) | met |
| Hold buffers | under 8% of cell area | 974 cells, 1.05% (runs/r32_hold_table.txt) | 963 cells, 1.03% (runs/r44_hold_table.txt) | met |
| Static IR drop per rail | 3% | VDD 0.391%, VSS 0.299%, at 450 feed points a rail | VDD 0.380%, VSS 0.295%, at 450 feed points a rail | met |
| Power, typical corner, workload run | none set | 221.4 mW | 222.2 mW | |
| Electrical, routing, antennas, LVS, DRC | clean | electrical 19 of 19, routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 with the kit's extra rules | electrical 19 of 19, routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 with the kit's extra rules | met |
| TX registers in the TX corridor | all | 198 of 198 (floorplan check) | 198 of 198 (floorplan check) | met |
| Scan shift, eight chains | every chain shifts, resets high and low | 9,149 flip-flops in 8 chains, every chain shifts in all five reset cases | 9,157 flip-flops in 8 chains, every chain shifts in all five reset cases | met |
| Commit to mixer output | 8 clk_adc cycles at most | 7 cycles (specification, section 5); the lane offsets settle two edges after a copy and are read only at a commit | 7 cycles, as 2.0 | met |

Open, in signoff/pending: the block's LEF abstract, which the sign-off
command judges only for cell libraries and analog blocks, so the project's
own read-back checks it (a 'tool:' row); the antenna misses of releases
1.2, 1.3 and 2.1 and the start states of 1.3; and release 1.4's clock
report and start states. The thinnest margins are listed
with the known weaknesses (runs/README.rst, section 4): in 1.0, 1.1, 1.2 and
1.5 the shift spread over all registers (0.578, 0.582, 0.596 and 0.595 ns
against 0.6 ns); in 1.0, 1.1 and 1.2 the smallest hold slack (+0.017,
+0.023 and +0.018 ns, in shift at the fast corner); in 1.5 the setup
slack (+0.006 ns, func, slow) and the hold slack (+0.029 ns, fast); in 2.0 and 2.1 the setup slack
(+0.033 and +0.034 ns); in 2.0 clk_tx and clk_ring within 0.019 and
0.017 ns of their insertion windows' upper edges, and in 2.1 clk_tx
0.018 ns inside its upper edge and clk_ring 0.012 ns inside its lower. The grade's pin positions differ from 1.0's, so the two grades have
no shared footprint.

## Targets

The table gives each target of the specification against the figures
measured on r20, the closing run of release 1.0 (section 2.24 of
runs/README.rst, commit cca7e1b), on r21, the ECO of release 1.1 on
r20's layout (section 2.25), and on r47, release 1.5's ECO layout on 1.0's
layout of the new RTL with the SRAM diodes (section 2.46). Timing is sign-off's, on its own extraction of the
routed block, with the limits' clock uncertainty and 5% derate; corners
are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

| Target | Limit | 1.0, measured on r20 (r22 the same) | 1.1, measured on r21 (r22 the same) | 1.5, measured on r47 | State |
|---|---|---|---|---|---|
| Sustained output rate at D = 1 | 500 per 1,000 clk_adc cycles | 500 | 500 | 500 | met |
| Testbench runs, RTL | all pass | 18 of 18 | 18 of 18 (SNAP_SAT in every snapshot) | 18 of 18 | met |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 (sign-off gatesim) | 24 of 24 (sign-off gatesim) | 24 of 24 (sign-off gatesim) | met |
| Gate-level runs from many start states, final netlist | all pass | 18 of 18: 8 random start states in both divider phases, all ones, and a start at the divider's edge | 18 of 18 | 18 of 18; on 1.0's layout beneath it 18 of 18, both in the run | met |
| Coverage, lines and branches | 90% | 100% lines and 100% branches, one exclusion | 100% lines and 100% branches, one exclusion | 100% lines and 99.49% of branches | met |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90%; survivors in runs/README.rst, section 4 | 96.7% and 90%, the same three survivors | 96.7% and 90%, the same three survivors | met |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL match 6 of 6 with every register by its name, structure 6 of 6, crossings 9 of 9 | equivalence 6 of 6 against the patched RTL's synthesis, RTL match 6 of 6 against the patched RTL, structure 6 of 6, crossings 9 of 9 | equivalence 6 of 6, RTL match 6 of 6, structure 6 of 6, crossings 9 of 9 | met |
| Cells, synthesized, buffers aside | 93,000 (1.5 x 62,000); plan about 31,000 | 77,795 (83,218 with buffers and ties) | 78,025 (83,534 with buffers and ties) | 77,934 (83,393 with buffers and ties) | met |
| Starting utilization, outline | 52%; die at most 3,261,000 um2, 1.5:1 | 52% set, 53.0% of the netlist at the start (the floorplan check allows 1 point); 2,205.72 x 1,477.98 um, 3,260,010 um2, 1.49:1; 58.5% of the core after routing | outline kept (frozen); 58.8% of the core after the ECO | 1.0's outline; 59.0% of the core after routing | met |
| Setup, func, slow / typ / fast | 0 ns or more | +0.091 / +2.403 / +2.845 ns | +0.091 / +2.404 / +2.846 ns | +0.006 / +2.365 / +2.830 ns | met |
| Setup, shift, slow / typ / fast | 0 ns or more | +6.266 / +6.418 / +6.584 ns | +6.260 / +6.420 / +6.587 ns | +6.168 / +6.366 / +6.547 ns | met |
| Hold, func, slow / typ / fast | 0 ns or more | +0.182 / +0.117 / +0.033 ns | +0.182 / +0.117 / +0.032 ns | +0.199 / +0.083 / +0.029 ns | met |
| Hold, shift, slow / typ / fast | 0 ns or more | +0.048 / +0.029 / +0.017 ns | +0.047 / +0.035 / +0.023 ns | +0.129 / +0.061 / +0.029 ns | met |
| Port budgets (integration notes, section 5) | met at every port | worst output setup +1.798 ns (tx_out, func, slow), worst output hold +0.079 ns (bb_clk, shift, fast), worst input hold +0.020 ns (ring_in_data, shift, fast) | worst output setup +1.797 ns (tx_out, func, slow), worst output hold +0.080 ns (bb_clk, shift, fast), worst input hold +0.026 ns (ring_in_data, shift, fast) | worst output setup +1.783 ns (tx_out, func, slow), worst output hold +0.099 ns (bb_clk, shift, fast), worst input hold +0.030 ns (adc_data, shift, fast) | met |
| Skew within each domain, func, slow | 0.6 ns | clk_adc 0.433, clk_dec 0.559, clk_tx 0.014, clk_ring 0.168 ns | clk_adc 0.433, clk_dec 0.563, clk_tx 0.013, clk_ring 0.166 ns | clk_adc 0.335, clk_dec 0.590, clk_tx 0.017, clk_ring 0.140 ns | met |
| Skew over all registers, shift | 0.6 ns | 0.578 ns at slow (0.372 typ, 0.255 fast), set by the clk_dec tree | 0.582 ns at slow | 0.595 ns at slow (0.389 typ, 0.268 fast), set by the clk_dec tree | met |
| Skew at the clk_adc to clk_dec crossings | 0.6 ns | 0.467 ns (worst of 913 pairs, slow) | 0.467 ns (worst of 914 pairs, slow) | 0.216 ns (worst of 914 pairs, slow) | met |
| Port registers against their clock's mean | 0.5 ns (clk_ring 1.5, scan_clk 1.2) | clk_adc 0.053, clk_dec 0.194, clk_ring 0.086, clk_tx 0.009 ns at slow; scan_clk 0.292 ns in shift (sign-off clocks, 19 of 19) | clk_adc 0.053, clk_dec 0.204, clk_ring 0.085, clk_tx 0.008 ns at slow; scan_clk 0.306 ns in shift (sign-off clocks, 19 of 19) | clk_adc 0.052, clk_dec 0.239, clk_ring 0.100, clk_tx 0.009 ns at slow; scan_clk 0.276 ns in shift (sign-off clocks, 19 of 19) | met |
| Insertion, func, slow | 2.7 ns, clk_dec 3.0 ns, within 10% | clk_adc 2.844, clk_dec 3.081, clk_tx 2.772, clk_ring 2.587 ns | clk_adc 2.844, clk_dec 3.086, clk_tx 2.774, clk_ring 2.595 ns | clk_adc 2.915, clk_dec 3.075, clk_tx 2.641, clk_ring 2.758 ns | met |
| Clock slew at typical | 150 ps | 59.2 ps at the worst register clock pin (sign-off); no tree pin over 150 ps, worst 107.6 ps (clock report) | 59.2 ps at the worst register clock pin (sign-off); no tree pin over 150 ps, worst 107.6 ps (clock report) | 78.0 ps at the worst register clock pin, u_dc_loop.sat_count[4] on a new sg13g2_buf_4 leaf (sign-off); no tree pin over 150 ps, worst 100.3 ps (clock report) | met |
| Hold buffers | under 8% of cell area | 1,001 cells, 16,341 um2, 1.19% (runs/r20_hold_table.txt) | 1,008 cells, 16,455 um2, 1.19% (runs/r21_hold_table.txt), 7 of them the ECO's | 1,010 cells, 16,492 um2, 1.19% (runs/r47_hold_table.txt) | met |
| Static IR drop per rail | 3% | VDD 4.75 mV (0.40% of 1.2 V), VSS 5.13 mV (0.43%), static, fed at 392 and 435 points | VDD 4.75 mV (0.40%), VSS 5.13 mV (0.43%), fed at the same 392 and 435 points | VDD 4.17 mV (0.35%), VSS 4.64 mV (0.39%) | met |
| Power, typical corner, workload run | none set | 190.6 mW (sign-off power, 5 of 5) | 191.0 mW (sign-off power, 5 of 5) | 190.7 mW (sign-off power, 5 of 5) |  |
| Slew, capacitance, fanout | Liberty's limits | none over at any corner (sign-off electrical 19 of 19) | none over at any corner (sign-off electrical 19 of 19) | none over at any corner (sign-off electrical 19 of 19) | met |
| Routing, antennas, LVS, DRC | clean | routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 | routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 (5,763 s) | routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 with the kit's extra rules (full run, 5,770 s); strict antenna check: no gate above 220, two at 201.7 stand; a diode at each of 1,516 SRAM pins and 192 gates | met by sign-off; the strict antenna check has not judged 1.0's and 1.1's GDS |
| Signal layers, TopMetal2 | Metal2 to Metal5; none on TopMetal2 | no signal or clock shape above Metal5; 0 TopMetal2 shapes in the flattened GDS, 0 TM2.bR places | no signal or clock shape above Metal5; 0 TopMetal2 shapes, 0 TM2.bR places | no signal or clock shape above Metal5; 0 TopMetal2 shapes | met |
| Pin edges and layers | as the floorplan gives | 384 pins on their edges (west and east on Metal3, north and south on Metal2), supply pins on TopMetal1 | as 1.0 (frozen pins, pin order and outline); floorplan check passes | 1.0's layout of the new RTL frozen; floorplan check passes | met |
| Scan shift, eight chains | every chain shifts, resets high and low | 7,697 flip-flops in 8 chains (1,256 to 1,261 on clk_adc, 712, 496, 198), every chain shifts in all five reset cases | 7,748 flip-flops in 8 chains (chain 3 1,261, chain 5 746, chain 6 512), every chain shifts in all five reset cases | 7,756 flip-flops in 8 chains (1,257 to 1,263 on clk_adc, 748, 514, 198), every chain shifts in all five reset cases | met |
| Four-state reset run | no unknown control output | pass, four runs, both divider phases | pass, four runs, both divider phases | pass | met |
| Commit to mixer output | 8 clk_adc cycles at most | 7 cycles by the pipeline (specification, section 5); the bench matches every output with the model, which takes that latency | unchanged by the ECO | unchanged by the ECO | met |
| Phase accumulator, one update per clk_adc cycle | closes at the slow corner | clk_adc setup met at every endpoint (+0.091 ns worst, in the channel filter) | clk_adc setup met at every endpoint (+0.091 ns worst, the same path) | clk_adc setup met at every endpoint (+0.006 ns worst, in the channel filter) | met |
| Frozen 1.0 layout (1.1, 1.5) | ports, pins, pin order, outline, placement and clock tree kept but for named cells | n/a | frozen 7 of 7; no change but the 59 excepted cells (51 flip-flops, 8 leaf buffers) | frozen 7 of 7 | met |
| Cells added, moved, removed, resized (1.1, 1.5) | at most 1,400 added (twice the estimate of 700), none moved, removed or resized | n/a | 654 added, 0 moved, 0 removed, 0 resized (sign-off goals, 6 of 6), fill aside | 637 added, 0 moved, 0 removed, 0 resized (sign-off goals, 6 of 6) | met |
| Nets rerouted (1.1, 1.5) | counted | n/a | 1,179 against 1.0's DEF: 654 new, 258 with changed pins, 267 neighbours; 1,179 by sign-off | 1,200 by sign-off |  |

## Hand-off views

`make views` builds the views from the final database into
build/flow/views/ and reads each one back; a view that cannot be built or
read back fails it. Release 1.1's views come from the ECO's layout, by
`make views FLOW=build/eco/flow`, as `make signoff` builds them. None of them is committed. On r20's layout every view was
built and read back (runs/r20_views.txt): the netlist, SPEF and stand-alone
SDC time as the database to 0.0 ps in both modes at the three corners, the
Liberty models, each written in a session with only its corner loaded,
time the bb interface within 1.0 ps of the flat result, and the LEF and GDS
agree with the database. On r21's layout, release 1.1's, the same holds
(runs/r21_views.txt): 0.0 ps from the database in both modes at the three
corners, the stand-alone SDCs within 0.1 ps of the committed ones, and the
models within 1.0 ps of the flat result. Release 2.0's views are built by
`make signoff-150` from the grade's layout into build/g150/flow/views/,
under the same names, with Liberty at the grade's periods; on r32's
layout every view was built and read back: 0.0 ps from the database in
both modes at the three corners, the stand-alone SDCs +0.0 ps against the
committed ones, the models within 0.8 ps of the flat result, and the LEF
(386 pins) and GDS agree with the database (runs/README.rst, section
2.36).

| View | Path under build/flow/views/ | Read back by |
|---|---|---|
| GDS | ddc.gds | KLayout: top cell, size, macros referenced by name, no TopMetal2 |
| Abstract LEF | ddc.lef | OpenROAD: size, site, pins on their layers and edges, supply pins on TopMetal1, obstructions on Metal1 to Metal5, nothing on TopMetal2 |
| Routed netlist | ddc.v, ddc_pg.v (with supply pins) | OpenSTA, with the SPEF and SDC below |
| SPEF | ddc_slow.spef, ddc_typ.spef, ddc_fast.spef | OpenSTA: the block-level worst slacks within 1 ps |
| Liberty | ddc_slow.lib, ddc_typ.lib, ddc_fast.lib | OpenSTA: the bb interface within 5 ps of the flat result; each written in a session with only its corner loaded |
| SDC | ddc_func.sdc, ddc_shift.sdc | OpenSTA, standing alone, after `set ddc_corner` |
| Hold table | hold_table.txt | written from the final layout with sign-off's parasitics |

The sign-off command judges LEF abstracts only for cell libraries and analog
blocks, so the block's abstract is checked by the project's own read-back
(scripts/views_lef.tcl); signoff/pending holds that row.

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command,
which judges the design; only its SIGNOFF PASS signs the block off),
OpenROAD, Yosys with read_slang, Verilator, KLayout and Python 3. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (25 passed, 0 failed in about an hour on a fresh clone of 7cd75a2 at nice 15 beside two flows; 24 passed in 991 s on 0f34cf7 at nice 10 beside two flows; 615 s alone on a873eda, before the reset-reach steps): lock, design, bench, mutants and coverage under signoff for 1.0 and, on the patched copy, for 1.1, the model's self-checks and case regeneration of both, the 150 MHz grade's case regeneration, copy, locked bench on its RTL and cases, half-band check, and lane offset check with its bad variants, the bench's bad-RTL runs (two more for SNAP_SAT in 1.1), the four-state run, the reset-reach check on the sources of 1.0, 1.1 and the grade with its bad case, the ECO verdict cases, the strict antenna check's bad-input cases, the flow through the first placement and scan stitch with its checks, and `signoff run --early` on it; the flow runs beside the sign-off checks of the sources |
| `make gds` | every stage of release 1.0 from synthesis to build/flow/final.gds; a stage runs again only when the content of its inputs changed |
| `make eco-source eco-synth` | release 1.1's sources: 1.0's with the patches in eco/ applied, in build/eco/src, and their synthesis by 1.0's script |
| `make eco-gds` | release 1.1's ECO on 1.0's final layout, stage by stage (eco/layout.mk), to build/eco/flow/final.gds |
| `make signoff` | 1.0 to GDS (release 1.1's synthesis beside it), then `signoff run signoff/ddc.toml` beside the ECO, then `signoff run signoff/ddc_eco.toml`, and the project's own checks on both layouts, each with its bad-input test, in lanes beside the ECO and the sign-off runs (scripts/signoff.sh); `RECORD=1` writes the figures to runs/signoff.csv, `RELEASE=1` runs both configurations with `--release` |
| `make g150-source` | the 150 MHz grade's sources: the project with eco/ and grade/ patches applied, in build/g150/src, with the grade's cases and its design description build/g150/design.json |
| `make g150-classes G150_BEFORE=build/eco/flow/final.odb` | release 1.1's routed layout timed with the grade's constraints by sign-off's extraction, and its setup endpoints by class (build/g150/classes_1.1) |
| `make g150-trial` | a routed trial of the grade: its flow in the copy to the detailed route, sign-off's timing of it, and its setup classes (build/g150/trial); `G150=` names another build folder, `G150_GRADE=` a subset of the grade's patches |
| `make signoff-150` | the grade's full run: its layout to GDS, `signoff run signoff/ddc_150.toml` beside a timing run for the lanes that read sign-off's parasitics, and the project's own checks in lanes inside the copy (scripts/signoff_150.sh); `RELEASE=1` adds the run with `--release` once the full run has ended; 8,684 s (2 h 25 min) from an empty build folder with `RELEASE=1` (r32) |
| `make g150-halfband-check` | the grade's half-band against release 1.1's on 200,000 random cycles, outputs one cycle later |
| `make g150-offsets-check` | the grade's hop_ctrl against release 1.1's on 200,000 random cycles: every output equal outside the cycle in which the grade's lane offsets settle, that cycle as the two-step adders give it, and every lane k x F at each commit |
| `make test-g150-offsets-check-bad` | the lane offset check on three bad variants of the grade's hop_ctrl (no carry into 3F's high half, no carry in at 7F's low half, 5F's low half a cycle early), each of which must fail |
| `make reset-reach` | the reset rule of specification section 4.3 on Yosys's generic synthesis of a source tree, at port registers, multi-bit crossing registers and the held words they capture (`ROOT=build/eco/src` or `ROOT=build/g150/src` for the copies); `make test-reset-reach-bad` puts four faults back and must find them |
| `make views` | the hand-off views, each read back |
| `make antenna-strict` | the kit's antenna deck, in a run-time copy that counts a diode or driver only from the layer that joins it, on build/flow/final.gds (`LAYOUT_GDS=` another) with the SRAMs' layout; a metal ratio up to 220 stands and is listed (scripts/antenna_strict.py); `make test-antenna-strict-bad` runs it on four small cases |
| `make check-macro-diodes` | a diode on the net of each SRAM input pin and of each gate that an SRAM drives, within 100 and 50 um (scripts/check_macro_diodes.tcl); `make test-macro-diodes-bad` runs it on the tree's database, which has none; `make test-macro-diodes-repair` splits an SRAM address pin from its diode on the antenna stage's database, and the check must fail on it and pass after the flow's repair (flow/macro_diode_repair.tcl) |
| `make integration-tables SIGNOFF_SPEF=build/signoff/ddc/parasitics` | the integration notes' insertion, bb_clk and port-slack tables from the final layout with sign-off's parasitics |
| `make clock-report DATABASE=build/flow/cts.odb PARASITICS=global_route` | the clock report of a placed database's trees on global routes, which go round the macros as the routed wires do (without the two settings: the final layout) |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases |

Where the sign-off command measures a target, its result stands. The
project's own scripts cover what it does not measure: the ECO loop's
verdict, the scan shift through every chain, the four-state reset run, the
gate-level runs from many start states, the hold table by class, the clock
report (skew, insertion and the slew at every tree pin by tree, mode and
corner), utilization, outline, pin edges, macro orientation, routing layers,
the absence of TopMetal2, the drop's feed points and the hand-off views, the
antenna ratios in the GDS counted from the metal that joins a diode or
driver, and a diode at each SRAM pin.

The scan shift, four-state and start-state simulations and the views' timing
model take clk_adc's period from the design description (clocks, period_ns).
clk_dec runs at twice it, and the timing model's bb_clk carries a setup
uncertainty of 3% of its period, rounded to the picosecond. The make targets
read design.json unless `DESIGN=` names another, and each run prints the
periods it used. The start-state runs are scored against the cases in
tests/cases, which the model generates for a 7.042 ns clk_adc, so another
period needs cases generated for it.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: arithmetic, memories, clocks, resets, commit, floorplan |
| doc/interface.rst | ports, ring protocol, register map, outcomes where requests meet |
| doc/integration.rst | placement on the chip, pins, supply, insertion delays, port budgets, scan chains, hand-off views |
| doc/design_review.rst | review findings and the tests that cover them, release 1.1's among them |
| eco/ | release 1.1: the patches of RTL, model, bench and cases, and the ECO stage's scripts |
| grade/ | release 2.0: the patches of constraints, settings and RTL, with a record of each RTL patch, and the grade's make targets |
| model/README.rst | the reference model and the case files |
| runs/README.rst | the table of runs and the run records |
