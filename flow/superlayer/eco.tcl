# ============================================================================
# eco.tcl : superlayer timing and electrical ECO after routing
# ============================================================================

source [file join [file dirname [info script]] eco_views.tcl]

# The router's own result stays untouched, so this step can run again
read_routed $results/5_3_fillcell.odb
set block [ord::get_db_block]

extract_and_read eco_before
report_state "routed database"

# The timer's own figures are in seconds
set setup_slack [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold_slack  [expr { [sta::worst_slack_cmd min] * 1e9 }]
set electrical  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]

if { $setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 } {
  puts "eco: nothing to repair"
  file copy -force $results/5_3_fillcell.odb $::env(OBJECTS_DIR)/5_4_eco_routed.odb
  exit
}

# ----------------------------------------------------------------------------
# Repairs on the routed database
# ----------------------------------------------------------------------------

# Fill cells come out so that new and resized cells find room. The masters
# of the other cells are recorded, so that only what changed is legalized.
remove_fillers
set before [cell_masters]

source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# The extracted parasitics of untouched nets stay, and the resizer
# estimates the nets that it changes. Margins cover the spread of the
# sign-off corners' extraction against this nominal one.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set changed [legalize_changed $before]
puts "eco: [llength $changed] cells added or resized"

# The channel between the SRAM columns has no spare tracks, and the maze
# router's overflow rounds over it ran for over 20 minutes on a few hundred
# nets. Leftover overflow is left to the detailed router.
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# Diodes go in on the new guides before the detailed route, as at global
# route in the flow. Repaired after the detailed route only, 34 nets took
# 79 diodes and the router then stalled at 75 violations.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -allow_congestion -diode_only

# Every signal wire is rebuilt from the new guides. An incremental detailed
# route here cannot read back its own planar access wires at the SRAM pins
# and the ports (DRT-1010, non-orthogonal wire), and with those nets routed
# again it laid new wires over the kept ones of every other net (448,820
# violations after its first round).
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
write_db $::env(OBJECTS_DIR)/5_4_eco_routed.odb
