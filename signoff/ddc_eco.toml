# ==============================================================================
# ddc_eco.toml  Sign-off configuration of release 1.1 (functional ECO)
# ==============================================================================

# Release 1.1 adds SNAP_SAT to the 1.0 layout by a functional ECO. It is
# judged on the same limits as 1.0. Modes, macros, scan and port budgets
# repeat signoff/ddc.toml, which stays as 1.0 signed it off.
include  = ["signoff/ddc.limits.toml", "signoff/ddc.power.toml", "signoff/ddc.coverage.toml", "signoff/ddc.crossings.toml"]
name     = "ddc-eco"
design   = "build/eco/design.json"
patience = 4

[vars]
layout = "build/eco/flow/final.odb"
stream = "build/eco/flow/final.gds"

# Equivalence compares the ECO's netlist with the patched RTL synthesized as
# 1.0's was.
[files]
synth = "build/eco/flow/synth.v"
odb   = "$layout"
gds   = "$stream"

[[mode]]
name = "func"
sdc  = ["sdc/ddc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/ddc_shift.sdc"]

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
