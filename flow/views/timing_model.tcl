# ============================================================================
# timing_model.tcl : Liberty view of one level at one corner
# ============================================================================

set level    $::env(VIEW_LEVEL)
set corner   $::env(VIEW_CORNER)
set results  $::env(RESULTS_DIR)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# One corner per session
# ----------------------------------------------------------------------------

# With several corners loaded, write_timing_model gives every view the slow
# delays
set libraries {
  slow { sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C }
  typ  { sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C }
  fast { sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C }
}
lassign [dict get $libraries $corner] cell_library sram_library
read_liberty $platform/lib/$cell_library.lib
read_liberty ${sram}_$sram_library.lib
if { $level == "concentrator" } {
  read_liberty $views/../superlayer/superlayer_$corner.lib
}

read_db   $results/6_final.odb
read_spef $views/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, so the
# view is written from a copy of the functional constraints without
# set_driving_cell
set source_file [open $::env(FLOW_ROOT)/constraints/$level/func.sdc]
set copy_name   $views/work/${level}_${corner}_model.sdc
set copy_file   [open $copy_name w]
foreach line [split [read $source_file] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $copy_file $line
  }
}
close $source_file
close $copy_file

set ::clock_tree_built 1
read_sdc $copy_name
set_propagated_clock [all_clocks]

# The chip's clock source supplies the source latency
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
