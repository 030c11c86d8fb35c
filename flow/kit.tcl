# ==========================================================================
# kit.tcl  IHP SG13G2 kit files and how each tool loads them
# ==========================================================================

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set rcx_rules $platform_dir/rcx_patterns.rules
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef

set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $sram_dir/lef/$master.lef
}

# Liberty by corner, standard cells first
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
set corner_suffix(typ)  {typ_1p20V_25C   typ_1p20V_25C}

proc corner_libs {corner} {
  global platform_dir sram_dir sram_masters corner_suffix
  lassign $corner_suffix($corner) cell_suffix sram_suffix
  set libs [list $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $sram_masters {
    lappend libs $sram_dir/lib/${master}_$sram_suffix.lib
  }
  return $libs
}

# --------------------------------------------------------------------------
# OpenROAD session
# --------------------------------------------------------------------------

proc read_kit_lefs {} {
  global tech_lef cell_lef sram_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
}

# The slow corner comes first, so reports without -corner name it.
proc read_kit_libs {{corners {slow fast}}} {
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire parasitics for placement estimates, as the platform's correlation gives them
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
