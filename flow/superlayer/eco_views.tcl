# ============================================================================
# eco_views.tcl : corners and extraction shared by both ECO sessions
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib

proc read_routed { odb } {
  read_db $odb
  source $::platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# With the nominal figures the routed database read -0.37 ns of setup where
# sign-off found -0.96 ns
source [file join [file dirname [info script]] .. common eco_common.tcl]

proc extract_and_read { name } {
  write_scaled_parasitics $name
  read_scaled_parasitics $name
}

proc report_state { title } {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
