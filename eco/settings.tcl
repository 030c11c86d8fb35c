# ==========================================================================
# settings.tcl  Inputs, names and limits of the layout ECO
# ==========================================================================

# --------------------------------------------------------------------------
# Folders and netlists
# --------------------------------------------------------------------------

proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set eco_dir     [eco_setting ECO_DIR     build/eco/flow]
set eco_start   [eco_setting ECO_START   build/flow/final.odb]
set eco_netlist [eco_setting ECO_NETLIST $eco_dir/synth.v]

# Sign-off's extraction of the start database, one SPEF a corner
set eco_start_spef [eco_setting ECO_START_SPEF build/eco/start/parasitics]

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

# Every cell and net that the ECO adds starts with this; the new
# flip-flops keep their synthesis names.
set eco_prefix snap_sat_

# --------------------------------------------------------------------------
# Read multiplexer
# --------------------------------------------------------------------------

# Response word of the register file and the new register's address,
# decoded from the ring input word (address in bits 25:16, the operation
# in bits 27:26, 0 for a write)
set response_net  u_ctrl.resp_data
set snap_sat_addr 0x047
set snap_sat_word u_ctrl.u_cfg_sync.snap_word
set snap_sat_low  96

# Ring word bits that are set and clear in the address, and the
# operation bits (both clear for a write)
set address_ones  {16 17 18 22}
set address_zeros {19 20 21 23 24 25}
set write_bits    {26 27}

# Buffer for nets that the patch takes past the kit's fanout limit
set fanout_buffer sg13g2_buf_2

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Relaxation sweeps of the added cells' targets, and the largest net that
# pulls on them
set target_sweeps   60
set target_net_pins 30

# A new register takes a partner's reset net within this reach, or else
# a reset buffer of its own
set reset_reach 60.0

# --------------------------------------------------------------------------
# Clock and scan
# --------------------------------------------------------------------------

# A new register joins a leaf whose buffer lies within this reach, or a
# new leaf beside the nearest one
set clock_reach 80.0

# New sinks that one start leaf may take
set clock_leaf_gain 2

# --------------------------------------------------------------------------
# Slew of the changed nets
# --------------------------------------------------------------------------

# A changed net whose loads read over (1 - eco_slew_margin) of the
# library's slew limit on the placement's estimate is split: a buffer
# beside its driver takes the loads further than eco_limit_distance (um).
# 1.0's ECO rounds repair to the same 20% margin, since rerouted nets came
# out up to 10% over their estimates.
set eco_slew_margin    0.20
set eco_limit_buffer   sg13g2_buf_4
set eco_limit_distance 50
