# ============================================================================
# annotate_views.tcl : netlist, SPEF and SDC of a level in OpenSTA
# ============================================================================

set level    $::env(VIEW_LEVEL)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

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

read_verilog $views/$level.v
link_design $level

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $views/${level}_$corner.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# A driver without a wire is unannotated by nature when its net has no
# load (an unused SRAM output, a tree's dummy load, an unread input)
set loaded 0
set unloaded 0
set unresolved 0
set section ""
foreach line [split $report "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section] } {
    puts "view spef.[string map {{ } _} $section] $count"
    continue
  }
  if { $section != "unannotated" || ![regexp {^ (\S.*)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin != "" } {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] != "" } {
    set nets [get_nets -quiet $name]
  } else {
    incr unresolved
    puts "unannotated driver not found: $name"
    continue
  }
  set loads 0
  foreach net $nets {
    if { $net == "NULL" } {
      continue
    }
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if { $loads > 0 } {
    incr loaded
    if { $loaded <= 20 } {
      puts "unannotated net with load at $name"
    }
  } else {
    incr unloaded
  }
}
puts "view spef.unannotated_with_load $loaded"
puts "view spef.unannotated_without_load $unloaded"
puts "view spef.unannotated_not_found $unresolved"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc $views/${level}_$mode.sdc
puts "view sdc.clocks [llength [all_clocks]]"
puts "view done"
