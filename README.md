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

![Placed layout](runs/r02_place.png)

## Status

The RTL, the reference model and the self-checking testbench are complete at
full size (NUM_PAIRS = 3, eight SRAM macros), and every testbench run passes
under `signoff`. The flow reaches detailed placement. Clock trees, routing,
GDS and the full sign-off run are not done yet, so the block is **not signed
off**. The table below gives the targets against what has been measured, with
the run that measured each figure (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained output rate at D = 1 | 500 per 1,000 clk_adc cycles | 500 | r03, commit 442a3c3 |
| Testbench runs | all pass | 11 of 11 | r03, commit 442a3c3 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass, 5 survivors listed | r03, commit 442a3c3 |
| Cells (synthesized, buffers aside) | 93,000 (1.5 x 62,000); plan about 31,000 | 75,193 | r02, commit 442a3c3 |
| Starting utilization | 52% | 52% at floorplan, 53.8% placed | r02, commit 442a3c3 |
| Outline | 1.5:1, wider than tall | core 2,183 x 1,455 um (1.50:1) | r02, commit 442a3c3 |
| clk_adc setup slack, placed, slow corner | -0.35 ns or better at this stage | -0.010 ns | r02, commit 442a3c3 |
| Other clocks, placed, slow corner | not negative | +2.20 ns or more | r02, commit 442a3c3 |
| Setup and hold at all corners, both modes | met after routing | not run | |
| Skew, insertion delay, IR drop, DRC, LVS | specification | not run | |

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command,
which judges the design), OpenROAD, Yosys with read_slang, Verilator, KLayout
and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants under signoff, the model's self-checks, the flow through global placement with its checks, and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, placement into build/flow |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases |
| `signoff run signoff/ddc.toml` | the full sign-off run |

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: arithmetic, memories, clocks, resets, commit, floorplan |
| doc/interface.rst | ports, ring protocol, register map, outcomes where requests meet, integration notes |
| doc/design_review.rst | review findings and the tests that cover them |
| model/README.rst | the reference model and the case files |
| runs/README.rst | the table of runs and the run records |
