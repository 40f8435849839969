# ============================================================================
# eco_views.tcl : concentrator ECO corners and extraction
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The SRAM and partition views of each corner come from the flow settings,
# so that every corner reads the partition's own view for that corner
define_corners slow fast
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

proc read_routed { odb } {
  read_db $odb
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  check_partition_views
}

# A corner that fell back to another corner's partition view would time the
# partition's outputs wrongly, so the ECO stops unless the fast clock-to-output
# of a partition is below the slow one
proc check_partition_views { } {
  set partition [lindex [get_cells -filter "ref_name == superlayer" *] 0]
  set from [get_pins [get_full_name $partition]/core_clk]
  set to   [get_pins [get_full_name $partition]/evt_valid]
  set delay [dict create]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_dcalc -from $from -to $to -corner $corner -digits 3]
    if { ![regexp {Delay = ([0-9.]+)} $text match value] } {
      error "eco: no partition arc delay at the $corner corner"
    }
    dict set delay $corner $value
  }
  puts [format "eco: partition core_clk to evt_valid %.3f ns slow, %.3f ns fast" \
    [dict get $delay slow] [dict get $delay fast]]
  if { [dict get $delay fast] >= [dict get $delay slow] } {
    error "eco: the fast corner does not read the partition's fast view"
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common eco_common.tcl]

proc report_state { title } {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  puts "eco: shift mode"
  report_worst_slack -min -digits 3
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

# The timer's own figures are in seconds
proc report_figures { title } {
  set setup_slack [expr { [sta::worst_slack_cmd max] * 1e9 }]
  set hold_slack  [expr { [sta::worst_slack_cmd min] * 1e9 }]
  set electrical  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  puts [format "eco: %s: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
    $title $setup_slack $hold_slack $electrical]
  return [list $setup_slack $hold_slack $electrical]
}
