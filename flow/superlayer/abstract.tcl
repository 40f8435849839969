# ============================================================================
# abstract.tcl : superlayer timing view and LEF for the top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set corner   $::env(ABSTRACT_CORNER)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# One corner per session
# ----------------------------------------------------------------------------

# With several corners loaded, every view gets the slow clock-to-output,
# which hides hold misses at the top
set views {
  slow { sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C }
  typ  { sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C }
  fast { sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C }
}
lassign [dict get $views $corner] cell_lib sram_lib
read_liberty $platform/lib/$cell_lib.lib
read_liberty ${sram}_$sram_lib.lib

read_db   $results/6_final.odb
read_spef $results/6_final.spef

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, so the
# view is written from a copy of the constraints without set_driving_cell
set source_file [open $::env(SUPERLAYER_SDC)]
set copy_name   $::env(OBJECTS_DIR)/superlayer_views.sdc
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

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name superlayer_$corner -cell_name superlayer \
  $results/superlayer_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $results/superlayer.lef
}
