# ==============================================================================
# ddc.coverage.toml  Coverage exclusions for unreachable RTL
# ==============================================================================

# ------------------------------------------------------------------------------
# Channel filter
# ------------------------------------------------------------------------------

# The crossing answers a lane 3 read-back itself and never passes it to the
# filter, so the read-back multiplexer only ever sees lanes 0 to 2.
[[coverage.exclude]]
module = "chfilt"
text   = ["default: rb_data <= 16'h0000"]
reason = "lane 3 read-backs are answered in cfg_sync and never reach the bank read-back"
