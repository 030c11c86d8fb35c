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
with eight SRAM macros, and placed twice on the chip.

<img src="runs/r16_final.png" alt="Routed layout of run r16" width="440">

## Status

**Release 1.0 is not signed off.** The closing run r18 ran `make signoff`
from a fresh clone of commit 95c3c6d into an empty build folder, with no
step taken by hand, and sign-off passed it: `SIGNOFF PASS ddc: 28 passed`
(runs/README.rst, section 2.22), setup +0.015 ns and hold +0.029 ns at the
worst corners, DRC 3 of 3 and LVS 11 of 11. Its ECO loop ended clean after
one round. Of the project's own checks on it, every one that had ended
when this was written passed but the clock report (below); the hold
table is runs/r18_hold_table.txt. Its sign-off figures equal r17's to the digit, and r17's layout
also passed `signoff run signoff/ddc.toml --release` (`SIGNOFF PASS ddc:
29 passed`, section 2.20).
What stands between that and a release:

- The project's clock report of that layout finds the clk_dec registers
  spread over 0.605 ns at the slow corner, against the specification's
  0.6 ns, and 11 clock-tree pins over the project's 150 ps slew bar at
  typical (worst 189.9 ps; runs/r17_clock_report.txt). The causes
  were read (section 2.21): two repeaters left in a chain before the
  u_dc_loop clock gates, tree wires that cross the coefficient banks where
  no signal layer runs north-south, a buf_1 scan_clk port buffer, and a
  clock gate driving two 16-drive buffers. The clock trees were changed at
  those causes (commit add67b0).
- r19, the new trees routed from r18's placement with the ECO's round 2
  run by hand, passes the clock report: clk_dec 0.556 ns, no tree pin over
  the bar, worst 107.6 ps (runs/r19_clock_report.txt, section 2.23). It
  showed two ECO faults, fixed since (bf5c818 and the commit after it):
  a second round's buffer names clashed with the first's, and a split
  buffer beside the driver left an SRAM address pin over its slew limit
  (0.671 ns against 0.595 ns). With the buffer beside the macro's pin, a
  third round run by hand left sign-off's timing clean (slack 36 of 36,
  electrical 19 of 19, clocks 19 of 19).
- The flow of those commits has not run from an empty build folder, so no
  commit has yet both a passing `make signoff` and a passing clock report.

Every figure of the targets table below is of r16, r17 or r18 unless it
names r19; r17 and r18 give the same sign-off figures. Open, each in
signoff/pending: the clock report and the ECO loop, each until the current
flow runs from an empty build folder, and the block's LEF abstract, which
the project's own read-back checks because the sign-off command judges
abstracts only for cell libraries and analog blocks.

## Targets

The table gives each target of the specification against the figure
measured, the run and the commit that made it. r16 is the closing run of
section 2.18 of runs/README.rst (commit b2c765d), r18 the run of r17's
flow from an empty build folder (section 2.22, commit 95c3c6d), and r19
the new clock trees routed from r18's placement (section 2.23, commit
add67b0).
Timing is sign-off's, on its own extraction of the routed block,
with the limits' clock uncertainty and 5% derate; corners are slow (1.08 V,
125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sustained output rate at D = 1 | 500 per 1,000 clk_adc cycles | 500 | r16 | b2c765d | met |
| Testbench runs, RTL | all pass | 18 of 18 | r16 | b2c765d | met |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 (sign-off gatesim) | r16 | b2c765d | met |
| Gate-level runs from many start states, final netlist | all pass | 18 of 18: 8 seeds in both divider phases and the recorded r07 start (run on r16's netlist after the case file's netlist names were renewed; in the run itself the check stopped on the old names) | r16 | b2c765d | met |
| Coverage, lines and branches | 90% | 100% (1,012 lines) and 100% (374 branches), one exclusion | r16 | b2c765d | met |
| Mutants caught | 85% of all, 70% in control | 96.7% (29 of 30) and 90% (18 of 20); survivors in runs/README.rst, section 3 | r16 | b2c765d | met |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL match 6 of 6 with every register by its name, structure 6 of 6, crossings 9 of 9 | r16 | b2c765d | met |
| Cells, synthesized, buffers aside | 93,000 (1.5 x 62,000); plan about 31,000 | 77,795 (83,218 with buffers and ties) | r16 | b2c765d | met |
| Starting utilization, outline | 52%; die at most 3,261,000 um2, 1.5:1 | 52% set, 53.0% of the netlist at the start (the floorplan check allows 1 point); 2,205.72 x 1,477.98 um, 3,260,010 um2, 1.49:1; 58.5% of the core after routing | r16 | b2c765d | met |
| Setup, func, slow / typ / fast | 0 ns or more | +0.082 / +2.415 / +2.853 ns (r17: +0.015 / +2.416 / +2.853 ns) | r16, r17 | b2c765d, 4adb66c | met |
| Setup, shift, slow / typ / fast | 0 ns or more | +6.071 / +6.322 / +6.512 ns | r16 | b2c765d | met |
| Hold, func, slow / typ / fast | 0 ns or more | +0.239 / +0.113 / +0.034 ns (r17: +0.209 / +0.102 / +0.036 ns) | r16, r17 | b2c765d, 4adb66c | met |
| Hold, shift, slow / typ / fast | 0 ns or more | +0.127 / +0.072 / +0.037 ns (r17: +0.138 / +0.083 / +0.029 ns) | r16, r17 | b2c765d, 4adb66c | met |
| Port budgets (integration notes, section 5) | met at every port | worst output setup +1.769 ns (tx_out, func, slow), worst output hold +0.102 ns (bb_clk, shift, fast); inputs within the setup and hold rows | r16 | b2c765d | met |
| Skew within each domain, func, slow | 0.6 ns | r16: clk_adc 0.467, clk_dec 0.603, clk_tx 0.014, clk_ring 0.165 ns (runs/r16_clock_report.txt); r17 and r18: clk_dec 0.605 ns; r19: clk_adc 0.442, clk_dec 0.556, clk_tx 0.013, clk_ring 0.166 ns (runs/r19_clock_report.txt) | r16, r18, r19 | b2c765d, 95c3c6d, add67b0 | **open** (met in r19, a resumed run) |
| Skew over all registers, shift | 0.6 ns | r16: 0.603 ns at slow (0.423 typ, 0.311 fast), set by the clk_dec tree; r17 and r18: 0.605 ns; r19: 0.583 ns at slow (0.378 typ, 0.259 fast) | r16, r18, r19 | b2c765d, 95c3c6d, add67b0 | **open** (met in r19) |
| Skew at the clk_adc to clk_dec crossings | 0.6 ns | 0.300 ns (worst of 913 pairs, slow); r19: 0.470 ns | r16, r19 | b2c765d, add67b0 | met |
| Port registers against their clock's mean | 0.5 ns (clk_ring 1.5, scan_clk 1.2) | clk_adc 0.044, clk_dec 0.290, clk_ring 0.096, clk_tx 0.009 ns at slow (sign-off clocks, 19 of 19) | r16 | b2c765d | met |
| Insertion, func, slow | 2.7 ns, clk_dec 3.0 ns, within 10% | clk_adc 2.826, clk_dec 3.103, clk_tx 2.734, clk_ring 2.584 ns; r19: 2.843, 3.086, 2.773, 2.588 ns | r16, r19 | b2c765d, add67b0 | met |
| Clock slew at typical | 150 ps | r16: 36.6 ps at the worst register clock pin; 13 tree buffer and gate inputs over 150 ps at typical (9 on clk_adc, worst 182.4 ps in func and 189.9 ps in shift; 4 on clk_dec, worst 181.8 ps); r17 and r18: 11 over, worst 189.9 ps; r19: none over, worst tree pin 107.6 ps, worst register clock pin 59.2 ps | r16, r18, r19 | b2c765d, 95c3c6d, add67b0 | **open** (met in r19) |
| Hold buffers | under 8% of cell area | 1,006 cells, 16,424 um2, 1.20% (runs/r16_hold_table.txt) | r16 | b2c765d | met |
| Static IR drop per rail | 3% | VDD 4.47 mV (0.37% of 1.2 V), VSS 4.90 mV (0.41%), static, fed at 392 and 435 points | r16 | b2c765d | met |
| Power, typical corner, workload run | none set | 190.5 mW (sign-off power, 5 of 5) | r16 | b2c765d |  |
| Slew, capacitance, fanout | Liberty's limits | r16: 7 pins over the slew limit at slow (booth_one D pins and their xor2_1 drivers, worst 2.933 ns against 2.507 ns); r17 and r18: none over at any corner (sign-off electrical 19 of 19); r19 after two ECO rounds: one SRAM address pin over (0.671 ns against 0.595 ns) | r16, r18, r19 | b2c765d, 95c3c6d, add67b0 | met in r18 |
| Routing, antennas, LVS, DRC | clean | routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 | r16 | b2c765d | met |
| Signal layers, TopMetal2 | Metal2 to Metal5; none on TopMetal2 | no signal or clock shape above Metal5; 0 TopMetal2 shapes in the flattened GDS, 0 TM2.bR places | r16 | b2c765d | met |
| Pin edges and layers | as the floorplan gives | 384 pins on their edges (west and east on Metal3, north and south on Metal2), supply pins on TopMetal1 | r16 | b2c765d | met |
| Scan shift, eight chains | every chain shifts, resets high and low | 7,697 flip-flops in 8 chains (1,256 to 1,261 on clk_adc, 712, 496, 198), every chain shifts in all five reset cases | r16 | b2c765d | met |
| Four-state reset run | no unknown control output | pass, four runs, both divider phases | r16 | b2c765d | met |
| Commit to mixer output | 8 clk_adc cycles at most | 7 cycles by the pipeline (specification, section 5); the bench matches every output with the model, which takes that latency | r16 | b2c765d | met |
| Phase accumulator, one update per clk_adc cycle | closes at the slow corner | clk_adc setup met at every endpoint (+0.082 ns worst, in the channel filter) | r16 | b2c765d | met |

## Hand-off views

`make views` builds the views from the final database into
build/flow/views/ and reads each one back; a view that cannot be built or
read back fails it. None of them is committed. On r16's layout every view was
built and read back (runs/r16_views.txt): the netlist, SPEF and stand-alone
SDC time as the database to 0.0 ps in both modes at the three corners, the
Liberty models, each written in a session with only its corner loaded,
time the bb interface within 1.0 ps of the flat result, and the LEF and GDS
agree with the database.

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
| `make ci` | the test command (803 and 945 s on fresh clones of b2c765d and 570f63e, each beside a flow run): lock, design, bench, mutants and coverage under signoff, the model's self-checks, the bench's bad-RTL runs, the four-state run, the ECO verdict cases, the flow through the first placement and scan stitch with its checks, and `signoff run --early` on it; the flow runs beside the sign-off checks of the sources |
| `make gds` | every stage from synthesis to build/flow/final.gds; a stage runs again only when the content of its inputs changed |
| `make signoff` | everything to GDS, then `signoff run signoff/ddc.toml` and the project's own checks, each with its bad-input test |
| `make views` | the hand-off views, each read back |
| `make clock-report DATABASE=build/flow/cts.odb PARASITICS=global_route` | the clock report of a placed database's trees on global routes, which go round the macros as the routed wires do (without the two settings: the final layout) |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases |

Where the sign-off command measures a target, its result stands. The
project's own scripts cover what it does not measure: the ECO loop's
verdict, the scan shift through every chain, the four-state reset run, the
gate-level runs from many start states, the hold table by class, the clock
report (skew, insertion and the slew at every tree pin by tree, mode and
corner), utilization, outline, pin edges, macro orientation, routing layers,
the absence of TopMetal2, the drop's feed points and the hand-off views.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: arithmetic, memories, clocks, resets, commit, floorplan |
| doc/interface.rst | ports, ring protocol, register map, outcomes where requests meet |
| doc/integration.rst | placement on the chip, pins, supply, insertion delays, port budgets, scan chains, hand-off views |
| doc/design_review.rst | review findings and the tests that cover them |
| model/README.rst | the reference model and the case files |
| runs/README.rst | the table of runs and the run records |
