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

# ------------------------------------------------------------------------------
# Frozen 1.0 layout
# ------------------------------------------------------------------------------

# Ports, pins and outline are kept. Placement and clock tree are kept but for
# the cells that the patch must add: the 51 new flip-flops, which are new
# sinks of their trees, and the leaf buffers added beside full leaves, since
# a leaf of the kit's fanout limit takes no further sink.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_chfilt.fo_sat*", "u_dc_loop.sample_sat*", "u_dc_loop.prepared_sat*", "u_dc_loop.sat_count*",
          "u_ctrl.u_cfg_sync.snapshot_hold[96]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[97]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[98]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[99]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[100]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[101]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[102]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[103]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[104]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[105]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[106]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[107]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[108]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[109]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[110]*",
          "u_ctrl.u_cfg_sync.snapshot_hold[111]*",
          "u_ctrl.u_cfg_sync.snap_word[96]*",
          "u_ctrl.u_cfg_sync.snap_word[97]*",
          "u_ctrl.u_cfg_sync.snap_word[98]*",
          "u_ctrl.u_cfg_sync.snap_word[99]*",
          "u_ctrl.u_cfg_sync.snap_word[100]*",
          "u_ctrl.u_cfg_sync.snap_word[101]*",
          "u_ctrl.u_cfg_sync.snap_word[102]*",
          "u_ctrl.u_cfg_sync.snap_word[103]*",
          "u_ctrl.u_cfg_sync.snap_word[104]*",
          "u_ctrl.u_cfg_sync.snap_word[105]*",
          "u_ctrl.u_cfg_sync.snap_word[106]*",
          "u_ctrl.u_cfg_sync.snap_word[107]*",
          "u_ctrl.u_cfg_sync.snap_word[108]*",
          "u_ctrl.u_cfg_sync.snap_word[109]*",
          "u_ctrl.u_cfg_sync.snap_word[110]*",
          "u_ctrl.u_cfg_sync.snap_word[111]*",
          "snap_sat_clock_*"]
reason = "new flip-flops of SNAP_SAT, each a new sink of its own tree, and new leaf buffers beside full leaves"

# The patch was estimated at 700 cells before the ECO run: 51 flip-flops,
# about 520 gates of the new cones and read terms, 35 fanout buffers, 7
# leaf buffers and some 90 hold buffers. No 1.0 cell may move or go.
[[goal]]
figure = "cells_added"
max    = 1400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
