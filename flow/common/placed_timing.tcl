# ============================================================================
# placed_timing.tcl : slow-corner timing of a placed level
# ============================================================================

set level    [expr { [info exists ::env(LEVEL)] ? $::env(LEVEL) : "superlayer" }]
set root     [pwd]
set platform $root/build/platform/ihp-sg13g2
set results  [expr { [info exists ::env(RESULTS)] ? $::env(RESULTS) : "$root/build/$level/results/ihp-sg13g2/$level/base" }]
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Slow corner views
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
if { $level == "concentrator" } {
  read_liberty $root/build/superlayer/results/ihp-sg13g2/superlayer/base/superlayer_slow.lib
}
read_db $results/3_place.odb
read_sdc $root/constraints/$level/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach clock {core_clk bx_clk} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -to [get_clocks $clock]] 0]
  puts "wns $clock [format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {core_clk bx_clk} {
  puts "\n==== worst $clock paths"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 \
    -endpoint_path_count 1 -format end
  report_checks -path_delay max -to [get_clocks $clock] -fields {fanout cap slew} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
