# ==============================================================================
# ddc_150.toml  Sign-off configuration of the 150 MHz grade
# ==============================================================================

# Release 2.0 is release 1.1 at 150 MHz, laid out again from synthesis. Its
# sources, constraints and settings are the patched copy under build/g150
# (grade/source.mk). Modes, macros, scan and port budgets repeat
# signoff/ddc.toml, which stays as 1.0 signed it off.
include  = ["signoff/ddc_150.limits.toml", "signoff/ddc_150.power.toml", "signoff/ddc.coverage.toml", "signoff/ddc.crossings.toml"]
name     = "ddc-150"
design   = "$grade/design.json"
patience = 4

# A trial in another build folder is judged by -D grade=... -D layout=...
[vars]
grade  = "build/g150"
layout = "build/g150/flow/final.odb"
stream = "build/g150/flow/final.gds"

# Equivalence compares the grade's netlist with its own RTL.
[files]
synth = "$grade/flow/synth.v"
odb   = "$layout"
gds   = "$stream"

[[mode]]
name = "func"
sdc  = ["$grade/src/sdc/ddc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$grade/src/sdc/ddc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# ------------------------------------------------------------------------------
# Functional ports in shift
# ------------------------------------------------------------------------------

# The tester holds the functional inputs and ignores the functional outputs
# while shifting, so they get the scan ports' budget.
[[timing.port]]
name     = ["adc_data*", "hop_strobe", "adc_rst_n", "ring_rst_n", "ring_in_valid", "ring_in_data*", "tx_rst_n", "tx_in*"]
modes    = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name      = ["bb_clk", "bb_i*", "bb_q*", "bb_valid", "ring_out_valid", "ring_out_data*", "tx_out*"]
modes     = ["shift"]
output_ns = [0.0, 12.0]

# Scan ports in func: each chain's ports are held to 30% of the period of the
# clock whose tree the chain is on, as the scan clock's own budget in shift.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 30.0]
