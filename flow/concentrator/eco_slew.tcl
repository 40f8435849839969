# ============================================================================
# eco_slew.tcl : SRAM inputs over their slew limit after the ECO
# ============================================================================

source [file join [file dirname [info script]] eco_views.tcl]
source [file join [file dirname [info script]] .. common eco_bar.tcl]

# The repair session estimates new wires, and its reroute and antenna
# rounds can lengthen a long SRAM data net: on top route 19 they took
# A_DIN[30] of u_event_sram_0 from 0.125 to 0.457 ns at the fast corner,
# against the SRAM's 0.38 ns there (three diodes and a detour). Each SRAM
# input that the repair session left over its limit, on its extracted
# wires, gets a buffer halfway from its driver, and only the nets at the
# new buffers are routed again.
set stream [open $::env(OBJECTS_DIR)/eco_slew_pins.txt]
set slew_pins [split [string trim [read $stream]] "\n"]
close $stream
if { [llength $slew_pins] == 0 } {
  puts "eco: no SRAM input over its slew limit"
  exit
}

read_routed $results/5_4_eco.odb
read_scaled_parasitics eco_after
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_passes.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

remove_fillers
set before [cell_masters]
global_route -start_incremental

foreach name $slew_pins {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$driver getAvgXY] found x1 y1
  lassign [$iterm getAvgXY] found x2 y2
  set pin [sta::find_pin $name]
  puts [format "eco: %s at %.3f ns, buffer halfway from %s" $name [get_property $pin slew_max] \
    [[$driver getInst] getName]]
  delay_loads [list $pin] [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }] 1 eco_slew_buffer
}

set touched [dict create]
foreach inst [legalize_changed $before] {
  foreach changed_iterm [$inst getITerms] {
    set net [$changed_iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {net_name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion

# Detailed route and antennas, as in the repair session
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_slew_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  remove_fillers
  repair_antennas -diode_only
  detailed_route {*}$route_args
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  incr rounds
}
if { $rounds == 0 } {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
puts "eco: $rounds antenna repair rounds"
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_slew_antennas.log
check_placement -verbose

write_db $results/5_4_eco.odb

# Result, with the repair session's bars
write_scaled_parasitics eco_after
read_scaled_parasitics eco_after
report_state "after the slew pass"
lassign [report_figures "after the slew pass"] setup_slack hold_slack electrical
set_case_analysis 1 [get_ports {scan_en test_mode}]
set shift_hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "eco: after the slew pass: shift-mode hold %.3f ns" $shift_hold]

set min_slack [eco_slack_bar]
if { $electrical > 0 } {
  file delete $results/5_4_eco.odb
  utl::error FLW 49 "eco: $electrical slew and capacitance violations left after the slew pass"
}
if { $setup_slack < $min_slack || $hold_slack < $min_slack || $shift_hold < $min_slack } {
  file delete $results/5_4_eco.odb
  utl::error FLW 50 [format "eco: setup %.3f ns, hold %.3f ns, shift-mode hold %.3f ns after the slew pass" \
    $setup_slack $hold_slack $shift_hold]
}
