# ==============================================================================
# ddc.crossings.toml  Clock-domain and reset crossings of the ddc block
# ==============================================================================

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.arm_ack", "u_ctrl.u_cfg_sync.arm_request", "u_ctrl.u_cfg_sync.bank_adc",
          "u_ctrl.u_cfg_sync.commit_gray", "u_ctrl.u_cfg_sync.ignored_gray", "u_ctrl.u_cfg_sync.out_en_adc",
          "u_ctrl.u_cfg_sync.readback_full", "u_ctrl.u_cfg_sync.readback_taken",
          "u_ctrl.u_cfg_sync.snapshot_ack", "u_ctrl.u_cfg_sync.snapshot_request",
          "u_ctrl.u_cfg_sync.u_coef_fifo.read_count[2]", "u_ctrl.u_cfg_sync.u_coef_fifo.read_gray",
          "u_ctrl.u_cfg_sync.u_coef_fifo.u_write_sync.d"]
reason = "single-bit levels and Gray-coded counts between clk_ring, clk_adc and clk_dec, each through a two-stage synchronizer"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n"]
to     = ["u_reset_adc.stage1", "u_reset_adc.stage2", "u_reset_dec.stage1", "u_reset_dec.stage2",
          "u_reset_adc.g_clocked.stage1_clocked", "u_reset_dec.g_clocked.stage1_clocked",
          "u_bb_output.u_reset_level.stage1", "u_ctrl.u_adc_clear.stage1"]
modes  = ["func"]
reason = "adc_rst_n is asserted asynchronously and released through a synchronizer in clk_adc and clk_dec, each with a second chain that asserts it at a clock edge for the registers that feed a port or a crossing, and taken as a level in clk_ring and at the output register"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ctrl.u_ring_reset.stage1", "u_ctrl.u_ring_reset.stage2",
          "u_ctrl.u_ring_reset.g_clocked.stage1_clocked",
          "u_ctrl.u_ring_clear.stage1",
          "u_ctrl.u_ring_clear_adc.stage1", "u_ctrl.u_ring_clear_dec.stage1"]
modes  = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through a synchronizer in clk_ring, whose second chain asserts it at a clock edge for the clk_ring registers, and taken as a level in clk_adc and clk_dec"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
to     = ["u_tx_pipe.u_reset.stage1", "u_tx_pipe.u_reset.stage2", "u_tx_pipe.u_reset_level.stage1"]
modes  = ["func"]
reason = "tx_rst_n is asserted asynchronously and released through a synchronizer in clk_tx"

# ------------------------------------------------------------------------------
# Held words
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.swap", "u_ctrl.shift", "u_ctrl.phase", "u_ctrl.iq_step", "u_ctrl.hb_coef",
          "u_ctrl.freq", "u_ctrl.decim", "u_ctrl.dc_step"]
reason = "configuration held in clk_ring while armed, copied into the clk_adc staging registers only after the synchronized arm level"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_cfg_sync.snapshot_hold", "u_ctrl.u_cfg_sync.readback_hold"]
reason = "snapshot and read-back words held in their source domain until the synchronized acknowledge, then taken in clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_cfg_sync.u_coef_fifo.entries"]
reason = "FIFO words written in clk_ring and read in clk_adc only behind the synchronized Gray write pointer"
