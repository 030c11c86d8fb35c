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

<img src="runs/r20_final.png" alt="Routed layout of run r20, the closing run" width="440">

## Status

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
run checks density.

Release 1.0 is commit f6e5b7b; the commits after it change only run
records and documents. Its flow, RTL, constraints and sign-off
configuration are those of cca7e1b, which r20 ran. The commits after cca7e1b add r20's runs/signoff.csv, the pending
list, the generator of the integration notes' timing tables (`make
integration-tables`, which also writes the clock report's CSV at six
decimals), the documents and the run records. None of these is an input
of a flow stage, and every stage key of r20's build folder matches the
release's files. `signoff run signoff/ddc.toml --release` ran on commit
ea9669a, which holds r20's runs/signoff.csv and the pending list; the
commits after it change only documents and run records.

Open, each in signoff/pending: the block's LEF abstract, which the
sign-off command judges only for cell libraries and analog blocks, so the
project's own read-back checks it. The thinnest margins are listed with
the known weaknesses (runs/README.rst, section 4): the shift spread over
all registers (0.578 ns against 0.6 ns) and the smallest hold slack
(+0.017 ns in shift at the fast corner).

## Targets

The table gives each target of the specification against the figure
measured on r20, the closing run of section 2.24 of runs/README.rst
(commit cca7e1b). Timing is sign-off's, on its own extraction of the
routed block, with the limits' clock uncertainty and 5% derate; corners
are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

| Target | Limit | Measured on r20 | State |
|---|---|---|---|
| Sustained output rate at D = 1 | 500 per 1,000 clk_adc cycles | 500 | met |
| Testbench runs, RTL | all pass | 18 of 18 | met |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 (sign-off gatesim) | met |
| Gate-level runs from many start states, final netlist | all pass | 18 of 18: 8 random start states in both divider phases, all ones, and a start at the divider's edge | met |
| Coverage, lines and branches | 90% | 100% lines and 100% branches, one exclusion | met |
| Mutants caught | 85% of all, 70% in control | 96.7% and 90%; survivors in runs/README.rst, section 4 | met |
| Equivalence, RTL match, structure, crossings | pass | equivalence 6 of 6, RTL match 6 of 6 with every register by its name, structure 6 of 6, crossings 9 of 9 | met |
| Cells, synthesized, buffers aside | 93,000 (1.5 x 62,000); plan about 31,000 | 77,795 (83,218 with buffers and ties) | met |
| Starting utilization, outline | 52%; die at most 3,261,000 um2, 1.5:1 | 52% set, 53.0% of the netlist at the start (the floorplan check allows 1 point); 2,205.72 x 1,477.98 um, 3,260,010 um2, 1.49:1; 58.5% of the core after routing | met |
| Setup, func, slow / typ / fast | 0 ns or more | +0.091 / +2.403 / +2.845 ns | met |
| Setup, shift, slow / typ / fast | 0 ns or more | +6.266 / +6.418 / +6.584 ns | met |
| Hold, func, slow / typ / fast | 0 ns or more | +0.182 / +0.117 / +0.033 ns | met |
| Hold, shift, slow / typ / fast | 0 ns or more | +0.048 / +0.029 / +0.017 ns | met |
| Port budgets (integration notes, section 5) | met at every port | worst output setup +1.798 ns (tx_out, func, slow), worst output hold +0.079 ns (bb_clk, shift, fast), worst input hold +0.020 ns (ring_in_data, shift, fast) | met |
| Skew within each domain, func, slow | 0.6 ns | clk_adc 0.433, clk_dec 0.559, clk_tx 0.014, clk_ring 0.168 ns | met |
| Skew over all registers, shift | 0.6 ns | 0.578 ns at slow (0.372 typ, 0.255 fast), set by the clk_dec tree | met |
| Skew at the clk_adc to clk_dec crossings | 0.6 ns | 0.467 ns (worst of 913 pairs, slow) | met |
| Port registers against their clock's mean | 0.5 ns (clk_ring 1.5, scan_clk 1.2) | clk_adc 0.053, clk_dec 0.194, clk_ring 0.086, clk_tx 0.009 ns at slow; scan_clk 0.292 ns in shift (sign-off clocks, 19 of 19) | met |
| Insertion, func, slow | 2.7 ns, clk_dec 3.0 ns, within 10% | clk_adc 2.844, clk_dec 3.081, clk_tx 2.772, clk_ring 2.587 ns | met |
| Clock slew at typical | 150 ps | 59.2 ps at the worst register clock pin (sign-off); no tree pin over 150 ps, worst 107.6 ps (clock report) | met |
| Hold buffers | under 8% of cell area | 1,001 cells, 16,341 um2, 1.19% (runs/r20_hold_table.txt) | met |
| Static IR drop per rail | 3% | VDD 4.75 mV (0.40% of 1.2 V), VSS 5.13 mV (0.43%), static, fed at 392 and 435 points | met |
| Power, typical corner, workload run | none set | 190.6 mW (sign-off power, 5 of 5) |  |
| Slew, capacitance, fanout | Liberty's limits | none over at any corner (sign-off electrical 19 of 19) | met |
| Routing, antennas, LVS, DRC | clean | routing 6 of 6, antenna pass, LVS 11 of 11, DRC 3 of 3 | met |
| Signal layers, TopMetal2 | Metal2 to Metal5; none on TopMetal2 | no signal or clock shape above Metal5; 0 TopMetal2 shapes in the flattened GDS, 0 TM2.bR places | met |
| Pin edges and layers | as the floorplan gives | 384 pins on their edges (west and east on Metal3, north and south on Metal2), supply pins on TopMetal1 | met |
| Scan shift, eight chains | every chain shifts, resets high and low | 7,697 flip-flops in 8 chains (1,256 to 1,261 on clk_adc, 712, 496, 198), every chain shifts in all five reset cases | met |
| Four-state reset run | no unknown control output | pass, four runs, both divider phases | met |
| Commit to mixer output | 8 clk_adc cycles at most | 7 cycles by the pipeline (specification, section 5); the bench matches every output with the model, which takes that latency | met |
| Phase accumulator, one update per clk_adc cycle | closes at the slow corner | clk_adc setup met at every endpoint (+0.091 ns worst, in the channel filter) | met |

## Hand-off views

`make views` builds the views from the final database into
build/flow/views/ and reads each one back; a view that cannot be built or
read back fails it. None of them is committed. On r20's layout every view was
built and read back (runs/r20_views.txt): the netlist, SPEF and stand-alone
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
| `make ci` | the test command (915 s on a fresh clone of 0b6e82e beside the closing run r20, 719 s on 167627a): lock, design, bench, mutants and coverage under signoff, the model's self-checks, the bench's bad-RTL runs, the four-state run, the ECO verdict cases, the flow through the first placement and scan stitch with its checks, and `signoff run --early` on it; the flow runs beside the sign-off checks of the sources |
| `make gds` | every stage from synthesis to build/flow/final.gds; a stage runs again only when the content of its inputs changed |
| `make signoff` | everything to GDS, then `signoff run signoff/ddc.toml` and the project's own checks, each with its bad-input test |
| `make views` | the hand-off views, each read back |
| `make integration-tables SIGNOFF_SPEF=build/signoff/ddc/parasitics` | the integration notes' insertion, bb_clk and port-slack tables from the final layout with sign-off's parasitics |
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
