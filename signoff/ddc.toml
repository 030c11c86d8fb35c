# ==============================================================================
# ddc.toml  Sign-off configuration of the ddc block
# ==============================================================================

include = "signoff/ddc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ddc.v"
odb   = "build/flow/final/ddc.odb"
gds   = "build/flow/final/ddc.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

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
