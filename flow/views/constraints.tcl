# ============================================================================
# constraints.tcl : SDC of one level and mode for its ports
# ============================================================================

set level    $::env(VIEW_LEVEL)
set mode     $::env(VIEW_MODE)
set results  $::env(RESULTS_DIR)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Every corner
# ----------------------------------------------------------------------------

# The port delays name the register nearest the mean clock arrival at all
# three corners together
define_corners slow typ fast
foreach {corner cell_library sram_library} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cell_library.lib
  read_liberty -corner $corner ${sram}_$sram_library.lib
  if { $level == "concentrator" } {
    read_liberty -corner $corner $views/../superlayer/superlayer_$corner.lib
  }
}

read_db $results/6_final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/${level}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$level/$mode.sdc
write_sdc -no_timestamp $views/${level}_$mode.sdc
