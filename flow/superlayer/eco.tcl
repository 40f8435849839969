# ============================================================================
# eco.tcl : superlayer timing and electrical ECO after routing
# ============================================================================

source [file join [file dirname [info script]] eco_views.tcl]

# The router's own result stays untouched, so this step can run again. Its
# parasitics come from a session of their own (eco_extract.tcl).
read_routed $results/5_3_fillcell.odb
read_scaled_parasitics eco_before
set block [ord::get_db_block]
report_state "routed database"
file delete -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# The timer's own figures are in seconds
set setup_slack [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold_slack  [expr { [sta::worst_slack_cmd min] * 1e9 }]
set electrical  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]

# With nothing to repair the router's own report stands for this step
if { $setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 } {
  puts "eco: nothing to repair"
  file copy -force $results/5_3_fillcell.odb $::env(OBJECTS_DIR)/5_4_eco_routed.odb
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  exit
}

# ----------------------------------------------------------------------------
# Repairs on the routed database
# ----------------------------------------------------------------------------

# Fill cells come out so that new and resized cells find room. The masters
# of the other cells and the pin count of every net are recorded, so that
# only what changed is legalized and routed again.
remove_fillers
set before [cell_masters]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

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

# Only the nets at added or resized cells, and nets that gained or lost
# pins, lose their wires. The rest keep the router's wiring.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && [dict exists $pins_before $name]
       && [dict get $pins_before $name] != [llength [$net getITerms]] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Antenna diodes wait for the last session. Placed on the new guides ahead
# of this route, one left a kept clock buffer's output with no access point
# (DRT-1231 on clkbuf_leaf_13_clock_band_root_0_net/X, partition route 7).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
write_db $::env(OBJECTS_DIR)/5_4_eco_routed.odb
