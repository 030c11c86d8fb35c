# Rainbowfish-DDC

Rainbowfish-DDC is the digital down-converter behind a radio's quadrature
bandpass sigma-delta modulator. It takes eight complex 4+4-bit samples per
clk_adc cycle (1.136 GS/s at 142 MHz), corrects the modulator's I/Q mismatch,
mixes the channel to zero frequency with a parallel NCO, decimates it through
a polyphase CIC, a half-band filter and a time-shared FIR of three MAC pairs
(decimation D = 1 to 32), removes residual DC and delivers 16+16-bit samples
on the divided clock clk_dec. It also carries the TX sample bus through two
register stages and a node of the chip's configuration ring. The block is
hardened once in IHP SG13G2 as the flat level `ddc` and placed twice on the
chip.

![Routed layout](runs/r08_final.png)

## Status

The RTL, the reference model and the self-checking testbench are complete at
full size (NUM_PAIRS = 3, eight SRAM macros). The flow runs from synthesis to
GDS: scan, clock trees, routing, antenna repair, an ECO on the routed
database, fill and KLayout streaming. The RTL is frozen at commit 3a31dcf
(runs/README.rst, section 3). The latest full sign-off run (r08) ended
SIGNOFF FAIL on setup (-79 ps), hold (-63 ps), SRAM input slew and one
clock pin's slew, and every failing item is listed in signoff/pending with
its figure, so the block is **not signed off**. runs/signoff.csv holds the
figures of the first full run (r07). The block is flat, so its flat timing
is its own timing.

The table below gives the targets against what has been measured, with the
run that measured each figure (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained output rate at D = 1 | 500 per 1,000 clk_adc cycles | 500 | r08 |
| Testbench runs, RTL | all pass | 12 of 12 | r08 |
| Testbench runs, synthesized and final netlists | all pass from four starts | 24 of 24 | r08 |
| Coverage, lines and branches | 90% | 100% and 100%, one exclusion | r08 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass, 3 survivors listed | r08 |
| Equivalence, crossings | pass | pass | r08 |
| Cells (synthesized, buffers aside) | 93,000 (1.5 x 62,000); plan about 31,000 | 75,193 | r02 |
| Starting utilization | 52% | 52% at floorplan, 57.2% routed | r02, r08 |
| Outline | 1.5:1, wider than tall | core 2,183 x 1,455 um (1.50:1) | r08 |
| Setup, func, slow corner | met | -0.079 ns, 7 endpoints | r08 |
| Hold, func and shift, three corners | met | -0.063 ns (1 endpoint, func); -0.038 ns (12, shift, fast) | r08 |
| Hold buffers | under 8% of cell area | 947 cells, 15,464 um2, 1.16% | r08 |
| Skew within each domain, func | 0.6 ns | 0.43 ns (clk_adc), 0.35 (clk_dec), 0.20 (clk_ring), 0.02 (clk_tx) | r08 |
| Skew over all registers, shift | 0.6 ns | 0.837 ns at slow | r08 |
| Skew at clk_adc to clk_dec crossings | 0.6 ns | 0.374 ns | r08 |
| Insertion, slow corner | 2.7 ns; clk_dec 3.0 ns | clk_adc 2.66, clk_dec 2.89, clk_tx 2.59, clk_ring 2.55 ns | r08 |
| Static IR drop | 3% per rail | pass | r08 |
| Slew, capacitance, fanout | Liberty's | 40 SRAM input pins over the slew limit | r08 |
| Routing, antennas, LVS | clean | clean | r08 |
| DRC | clean | pass | r07, r08 |
| Signal layers, TopMetal2, TM2.bR | Metal1 to Metal5; none | pass | r08 |
| Scan shift, eight chains, resets high and low | pass | pass, 7,447 flip-flops in 8 chains | r08 |
| Four-state reset simulation | no unknown control output | pass | r08 |

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command,
which judges the design), OpenROAD, Yosys with read_slang, Verilator, KLayout
and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage under signoff, the model's self-checks, the bench's bad-RTL runs, the four-state run, the flow through global placement with its checks, and `signoff run --early` |
| `make gds` | every stage from synthesis to build/flow/final.gds |
| `make signoff` | everything to GDS, then `signoff run signoff/ddc.toml` and the project's own checks: scan shift, four-state reset run, hold table, clock report, floorplan, routing layers, GDS, drop sources, each with its bad-input test |
| `make views` | the hand-off views: abstract LEF, netlists, SDCs, SPEF and Liberty per corner |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases |
| `signoff run signoff/ddc.toml` | the full sign-off run |

Where the sign-off command measures a target, its result stands. The
project's own scripts cover what it does not measure: the scan shift
through every chain, the four-state reset run, the hold table by class,
skew and insertion per tree and mode, utilization, outline, pin edges,
macro orientation, routing layers and the absence of TopMetal2.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: arithmetic, memories, clocks, resets, commit, floorplan |
| doc/interface.rst | ports, ring protocol, register map, outcomes where requests meet |
| doc/integration.rst | placement on the chip, pins, supply, insertion delays, port budgets, scan chains, hand-off views |
| doc/design_review.rst | review findings and the tests that cover them |
| model/README.rst | the reference model and the case files |
| runs/README.rst | the table of runs and the run records |
