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

**Release 1.0 is not signed off.** The closing run r16 (commit b2c765d)
ran `make signoff` from a fresh clone into an empty build folder with no
step taken by hand, and ended
`SIGNOFF FAIL ddc (not signed off): 26 passed; failed: slack, electrical`
(runs/README.rst, section 2.18). Setup and hold are met in both modes at
every corner (setup +0.082 ns at the slow corner, hold +0.034 ns), and
DRC (3 of 3), LVS (11 of 11), the RTL match with every register by its
name (6 of 6), equivalence, gate-level simulation (24 of 24), clocks,
IR drop and power pass. Every figure of the targets table below is of r16.

What failed:

- Seven pins over the slew limit at the slow corner, the D pins of the
  half-band's booth_one[21], [19] and [13] registers of both rails and
  their xor2_1 drivers (worst 2.933 ns against 2.507 ns). Each driver also
  feeds the rail-1 copy 430 um away, and the ECO's repair buffers by its own
  wire estimate, which read these nets within the limit, so the ECO loop
  ended at its round limit. The ECO now splits each net that sign-off lists
  over a limit at its driver (commit 4adb66c); on r16's round-2 database
  that gives a clean timing judgement (slack 36 of 36, electrical 19 of 19,
  clocks 19 of 19; section 2.19).
- The slack check's rule that a pending row under which nothing fails must
  go: the row of r10's setup miss was still in signoff/pending. It has been
  removed.

Open, each in signoff/pending:

- The ECO fix has not been through a full run from an empty build folder.
- `signoff run signoff/ddc.toml --release` on r16: see section 2.18.
- The block's LEF abstract is checked by the project's own read-back, since
  the sign-off command judges abstracts only for cell libraries and analog
  blocks.

## Targets

The table gives each target of the specification against the figure
measured, the run and the commit that made it. r10 is the closing run of
section 2.11 of runs/README.rst (flow at commit 2c69d1d, RTL at 4223bf3).
Timing is sign-off's, on its own extraction of the routed block,
with the limits' clock uncertainty and 5% derate; corners are slow (1.08 V,
125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sustained output rate at D = 1 | 500 per 1,000 clk_adc cycles | 500 | r10 | 4223bf3 | met |
| Testbench runs, RTL | all pass | 18 of 18 | r10 | 4223bf3 | met |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 (sign-off gatesim) | r10 | 2c69d1d | met |
| Gate-level runs from many start states, final netlist | all pass | 18 of 18: all ones, 8 seeds in both divider phases, the recorded r07 start | r10 | 2c69d1d | met |
| Coverage, lines and branches | 90% | 100% (1,009 lines) and 100% (376 branches), one exclusion | r10 | 4223bf3 | met |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90%; 3 survivors (runs/README.rst, r04) | r10 | 4223bf3 | met |
| Equivalence, RTL match, structure, crossings | pass | equivalence, structure and crossings (9 of 9) pass; the RTL match failed on 93 of 7,767 registers that synthesis renamed, and passes 6 of 6 with them listed as recoded (runs/README.rst, section 2.11) | r10 | 2c69d1d | met |
| Cells, synthesized, buffers aside | 93,000 (1.5 x 62,000); plan about 31,000 | 74,672 (154,809 with 80,129 buffers and 8 macros) | r10 | 4223bf3 | met |
| Starting utilization, outline | 52%; die at most 3,261,000 um2, 1.5:1 | 52%; 2,205.72 x 1,477.98 um, 3,260,010 um2, 1.49:1; 57.2% of the core after routing | r10 | 2c69d1d | met |
| Setup, func, slow / typ / fast | 0 ns or more | -0.230 (12 endpoints) / +2.401 / +2.876 ns | r10 | 2c69d1d | **open** |
| Setup, shift, slow / typ / fast | 0 ns or more | +5.926 / +6.225 / +6.449 ns (the bb_clk output is the worst) | r10 | 2c69d1d | met |
| Hold, func, slow / typ / fast | 0 ns or more | +0.087 / +0.054 / +0.027 ns | r10 | 2c69d1d | met |
| Hold, shift, slow / typ / fast | 0 ns or more | +0.115 / +0.076 / +0.035 ns | r10 | 2c69d1d | met |
| Port budgets (integration notes, section 5) | met at every port | worst output setup +1.943 ns (tx_out, func, slow), worst output hold +0.171 ns (bb_clk, shift, fast); inputs within the hold and setup rows | r10 | 2c69d1d | met |
| Skew within each domain, func, slow | 0.6 ns | clk_adc 0.377, clk_dec 0.487, clk_tx 0.025, clk_ring 0.195 ns | r10 | 2c69d1d | met |
| Skew over all registers, shift | 0.6 ns | 0.629 ns at slow (0.413 typ, 0.290 fast) | r10 | 2c69d1d | **open** |
| Skew at the clk_adc to clk_dec crossings | 0.6 ns | 0.244 ns (worst of 913 pairs, slow) | r10 | 2c69d1d | met |
| Port registers against their clock's mean | 0.5 ns (clk_ring 1.5, scan_clk 1.2) | clk_adc 0.063, clk_dec 0.366, clk_ring 0.162, clk_tx 0.012, scan_clk 0.451 ns | r10 | 2c69d1d | met |
| Insertion, func, slow | 2.7 ns, clk_dec 3.0 ns, within 10% | clk_adc 2.606, clk_dec 2.869, clk_tx 2.717, clk_ring 2.598 ns | r10 | 2c69d1d | met |
| Clock slew at typical | 150 ps | 49.1 ps at the worst register clock pin; 36 tree buffer and gate inputs over 150 ps (worst 458.7 ps, shift) | r10 | 2c69d1d | **open** (tree pins) |
| Hold buffers | under 8% of cell area | 871 cells, 14,223 um2, 1.07% | r10 | 2c69d1d | met |
| Static IR drop per rail | 3% | VDD 4.55 mV (0.38% of 1.2 V), VSS 4.86 mV (0.40%), static, fed at 392 and 435 points | r10 | 2c69d1d | met |
| Power, typical corner, workload run | none set | 183.5 mW (sign-off power, 5 of 5) | r10 | 2c69d1d | |
| Slew, capacitance, fanout | Liberty's limits | none over at any corner (worst SRAM A_DIN 0.548 of 0.595 ns at slow) | r10 | 2c69d1d | met |
| Routing, antennas, LVS, DRC | clean | routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 | r10 | 2c69d1d | met |
| Signal layers, TopMetal2 | Metal2 to Metal5; none on TopMetal2 | no signal or clock shape above Metal5; 0 TopMetal2 shapes in the flattened GDS, 0 TM2.bR places | r10 | 2c69d1d | met |
| Pin edges and layers | as the floorplan gives | 384 pins on their edges (west and east on Metal3, north and south on Metal2), supply pins on TopMetal1 | r10 | 2c69d1d | met |
| Scan shift, eight chains | every chain shifts, resets high and low | 7,470 flip-flops in 8 chains (1,211 to 1,219 on clk_adc, 712, 496, 198), every chain shifts | r10 | 2c69d1d | met |
| Four-state reset run | no unknown control output | pass, four runs, both divider phases | r10 | 4223bf3 | met |
| Commit to mixer output | 8 clk_adc cycles at most | 7 cycles by the pipeline (specification, section 5); the bench matches every output with the model, which takes that latency | r10 | 4223bf3 | met |
| Phase accumulator, one update per clk_adc cycle | closes at the slow corner | +0.119 ns worst setup slack at u_nco.accumulator | r10 | 2c69d1d | met |

## Hand-off views

`make views` builds the views from the final database into
build/flow/views/ and reads each one back; a view that cannot be built or
read back fails it. None of them is committed. On r10's layout every view was
built and read back: the netlist, SPEF and stand-alone SDC time as the
database to 0.0 ps in both modes at the three corners, the Liberty models
time the bb interface within 0.1 ps of the flat result, and the LEF and GDS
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
| `make ci` | the test command: lock, design, bench, mutants and coverage under signoff, the model's self-checks, the bench's bad-RTL runs, the four-state run, the ECO verdict cases, the flow through the first placement and scan stitch with its checks, and `signoff run --early` on it; the flow runs beside the sign-off checks of the sources |
| `make gds` | every stage from synthesis to build/flow/final.gds; a stage runs again only when the content of its inputs changed |
| `make signoff` | everything to GDS, then `signoff run signoff/ddc.toml` and the project's own checks, each with its bad-input test |
| `make views` | the hand-off views, each read back |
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
