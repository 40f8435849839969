# ============================================================================
# eco_repair.tcl : concentrator timing and electrical ECO after routing
# ============================================================================

source [file join [file dirname [info script]] eco_views.tcl]
source [file join [file dirname [info script]] .. common eco_bar.tcl]

# The router's own result stays untouched, so this step can run again
read_routed $results/5_3_fillcell.odb
read_scaled_parasitics eco_before
set block [ord::get_db_block]

lassign [report_figures "before"] setup_slack hold_slack electrical

# ----------------------------------------------------------------------------
# Registers far from their leaf
# ----------------------------------------------------------------------------

# The register balance delays whole leaf nets, and on route 12 one leaf
# still held u_ul_tx.ul_data[11] 818 um from its buffer, with 253 ps of
# clock slew at the slow corner and 170 ps at typical against 150 ps. A
# register more than 400 um from its leaf buffer gets a buffer stage
# beside it, which keeps its leaf, gating and balance delay. The next
# farthest register of route 12 was 313 um away.
source [file join [file dirname [info script]] clock_passes.tcl]
set far_limit 400.0
set ::dbu [$block getDbUnitsPerMicron]

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

set far_sinks {}
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  lassign [pin_xy $clock_pin] x y
  lassign [pin_xy [$net getFirstOutput]] driver_x driver_y
  set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }]
  if { $distance > $far_limit } {
    lappend far_sinks [list $clock_pin $x $y $distance]
  }
}
puts "eco: [llength $far_sinks] registers more than $far_limit um from their leaf buffer"

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------

# The clock report over all levels allows 0.6 ns of skew. On route 12 the
# register u_ul_tx.ul_data[12], clocked from the third level of a tap
# tree, arrived 0.68 ns before the latest register of the top at the slow
# corner and failed it (0.722 ns with the partitions). A register of the
# top more than 0.45 ns ahead of the top's latest register of its clock
# gets buffer stages of its own beside it, one at a time, until it is
# within that window; 0.15 ns stays for the partitions' registers and the
# difference to sign-off's extraction.
set early_window 0.45
set early_rounds 6

proc early_registers { window } {
  set early {}
  foreach clock {core_clk bx_clk} {
    set entries {}
    foreach pin [get_pins -of [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
      set iterm [sta::sta_to_db_pin $pin]
      set arrival [get_property $pin arrival_max_rise]
      if { $iterm == "NULL" || abs($arrival) > 1e6 || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      lappend entries [list $pin $iterm $arrival]
    }
    if { [llength $entries] == 0 } {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
    foreach entry $entries {
      if { [lindex $entry 2] < $latest - $window } {
        lappend early [list {*}$entry $latest]
      }
    }
  }
  return $early
}

set early_sinks [early_registers $early_window]
puts "eco: [llength $early_sinks] registers more than $early_window ns ahead of the latest of their clock"

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The global route balances the partitions' clock pins in stages of
# 0.10 ns and more on its own wire estimate. On top route 14 the trunk's
# west half came out slower once extracted, u_sl2 and u_sl3 took their
# edges 0.14 and 0.17 ns before u_sl1, and with each partition's own
# spread of 0.37 ns the core_clk skew over all levels read 0.594 ns
# against 0.6. A pin more than 0.10 ns ahead of the latest pin of its clock
# gets stages ahead of it here, on the extracted wires.
set partitions [find_partitions]
set pin_stage 0.10
set early_pins 0
foreach clock {core_clk bx_clk} {
  set arrivals [partition_arrivals $clock]
  set latest [tcl::mathfunc::max {*}$arrivals]
  for {set index 0} {$index < [llength $partitions]} {incr index} {
    set arrival [lindex $arrivals $index]
    puts [format "eco: %s at %s/%s %.3f ns" $clock [[lindex $partitions $index] getName] $clock $arrival]
    if { $latest - $arrival >= $pin_stage } {
      incr early_pins
    }
  }
}
puts "eco: $early_pins partition clock pins $pin_stage ns or more ahead of the latest of their clock"

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# On route 6 this extraction read the same setup slack and slews as
# sign-off, and hold 0.011 ns better (dl_frame[7] at +0.006 ns against
# -0.005 ns). Flat timing reads that path a further 0.020 ns worse. The
# flow's hold margin of 0.08 ns covers both with room. The resizer sees the
# nets that it changes without wires (EST-0027), so the slew margin of 20%
# stands for their routed length.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set slew_margin  20
set cap_margin   20

set_case_analysis 1 [get_ports {scan_en test_mode}]
set shift_hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
set_case_analysis 0 [get_ports {scan_en test_mode}]

if { $setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $shift_hold >= $hold_margin
     && $electrical == 0 && [llength $far_sinks] == 0 && [llength $early_sinks] == 0 && $early_pins == 0 } {
  puts "eco: nothing to repair"
  file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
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

# Far registers get a buffer beside them
foreach sink $far_sinks {
  lassign $sink clock_pin x y distance
  set leaf [$clock_pin getNet]
  delay_loads [list [sta::find_pin "[[$clock_pin getInst] getName]/CLK"]] $x $y 1 eco_clock_buffer
  puts [format "eco: %s %.0f um from its leaf buffer on %s, now behind a buffer beside it" \
    [[$clock_pin getInst] getName] $distance [$leaf getName]]
}

# Early partition pins first, since the top's registers are aimed at the
# partitions
if { $early_pins > 0 } {
  set pin_stages [balance_partition_pins [list $pin_stage] eco_clock_pin_delay {}]
  puts "eco: $pin_stages stages ahead of partition clock pins"
  for {set index 0} {$index < [llength $partitions]} {incr index} {
    foreach clock {core_clk bx_clk} {
      puts [format "eco: %s at %s/%s now %.3f ns" $clock [[lindex $partitions $index] getName] $clock \
        [partition_arrival $clock $index]]
    }
  }
  set early_sinks [early_registers $early_window]
}

# Early registers get one stage at a time beside them. The new nets carry
# no parasitics, so a stage counts its cell delay and pin loads only.
for {set round 0} {$round < $early_rounds && [llength $early_sinks] > 0} {incr round} {
  foreach sink $early_sinks {
    lassign $sink pin iterm arrival latest
    lassign [pin_xy $iterm] x y
    delay_loads [list $pin] $x $y 1 eco_clock_delay
    puts [format "eco: round %d: %s at %.3f ns against the latest %.3f ns, one stage added" \
      $round [get_full_name $pin] $arrival $latest]
  }
  set early_sinks [early_registers $early_window]
}
if { [llength $early_sinks] > 0 } {
  utl::error FLW 46 "eco: [llength $early_sinks] registers still more than $early_window ns ahead after $early_rounds rounds"
}

# The extracted parasitics of untouched nets stay
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# repair_design sizes and buffers on its own estimate of a net's wire. On
# top route 15 it left the write data net of u_event_sram_0's A_DIN[31],
# about 1.5 mm from its sg13g2_buf_8, at 0.961 ns on the extracted wires
# against the SRAM's 0.595 ns. An SRAM input past 90% of that limit gets a
# buffer halfway from its driver.
foreach entry [sram_inputs_near_limit 0.9 superlayer] {
  lassign $entry pin iterm slew
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [pin_xy $driver] x1 y1
  lassign [pin_xy $iterm] x2 y2
  delay_loads [list $pin] [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }] 1 eco_sram_buffer
  puts [format "eco: %s at %.3f ns, buffer halfway from %s" [get_full_name $pin] $slew \
    [[$driver getInst] getName]]
}

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Downlink inputs: no budget of their own. Route 9's ECO read the downlink
# hold 0.035 ns apart from flat timing and repaired it once more with the
# minimum input delay 0.1 ns earlier. On route 12 the ECO's extraction
# equals sign-off's (both SPEF files alike but for their date line), and
# dl_frame[5] read +0.309 ns at the fast corner here and +0.301 ns flat:
# the hold margin of 0.08 ns covers the 8 ps, so the downlink takes the
# same repair as every other input.

# Hold in scan shift, as at the tree step
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

set changed [legalize_changed $before]
puts "eco: [llength $changed] cells added or resized"

# Plain fill goes back ahead of the router, as in the flow
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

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
# Detailed route and antennas
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# A diode finds no free site among the fill, so the fill comes out for
# each repair round and goes back after it
set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  remove_fillers
  repair_antennas -diode_only
  detailed_route {*}$route_args
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  incr rounds
}
puts "eco: $rounds antenna repair rounds"

# The router's checker leaves out an SRAM pin's own metal and credits a
# driver that a higher metal joins, so the pins that the kit's deck flags
# without that credit (Antenna ratios without late diode credit) get a
# diode legalized from the pin's own position
set stream [open $::env(FLOW_ROOT)/flow/concentrator/antenna_pins.txt]
set listed_pins [split [string trim [read $stream]] "\n"]
close $stream

set diode_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_ANTENNACELL" && $diode_master == "" } {
      set diode_master $master
    }
  }
}

if { [llength $listed_pins] > 0 } {
  if { $diode_master == "" } {
    error "eco: no antenna cell in the libraries"
  }
  remove_fillers
  set before [cell_masters]
  global_route -start_incremental

  set touched [dict create]
  set count 0
  foreach pin_name $listed_pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if { $inst == "NULL" } {
      error "eco: listed antenna pin $pin_name not found"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if { $iterm == "NULL" } {
      error "eco: listed antenna pin $pin_name not found"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master eco_pin_diode_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    foreach diode_pin [$diode getITerms] {
      if { [$diode_pin isInputSignal] } {
        $diode_pin connect $net
      }
    }
    puts "eco: diode eco_pin_diode_$count for $pin_name on [$net getName]"
    dict set touched [$net getName] $net
    incr count
  }

  foreach inst [legalize_changed $before] {
    puts "eco: [$inst getName] placed at [$inst getLocation]"
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's minimum-area
# patches
write_db $results/5_4_eco.odb

write_scaled_parasitics eco_after
read_scaled_parasitics eco_after
report_state "after the ECO"
lassign [report_figures "after"] setup_slack hold_slack electrical
set_case_analysis 1 [get_ports {scan_en test_mode}]
set shift_hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "eco: after: shift-mode hold %.3f ns" $shift_hold]

# SRAM inputs over their slew limit go to the slew session
# (eco_slew.tcl); any other electrical violation stops the stage.
set slew_pins {}
set other_violations 0
if { $electrical > 0 } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $text "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set name [lindex $line 0]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if { $inst != "NULL" && [[$inst getMaster] isBlock] && [[$inst getMaster] getName] != "superlayer"
         && [$inst findITerm [string range $name [expr {$slash + 1}] end]] != "NULL"
         && [[$inst findITerm [string range $name [expr {$slash + 1}] end]] isInputSignal] } {
      lappend slew_pins $name
    } else {
      incr other_violations
    }
  }
  set slew_pins [lsort -unique $slew_pins]
}
set stream [open $::env(OBJECTS_DIR)/eco_slew_pins.txt w]
puts $stream [join $slew_pins "\n"]
close $stream

# The database goes, so that the stage stops rather than hand a miss on
set min_slack [eco_slack_bar]
if { $other_violations > 0 || ($electrical > 0 && [llength $slew_pins] == 0) } {
  file delete $results/5_4_eco.odb
  utl::error FLW 47 "eco: $electrical slew and capacitance violations left after the ECO"
}
puts "eco: [llength $slew_pins] SRAM inputs over their slew limit left to the slew session"
if { $setup_slack < $min_slack || $hold_slack < $min_slack || $shift_hold < $min_slack } {
  file delete $results/5_4_eco.odb
  utl::error FLW 48 [format "eco: setup %.3f ns, hold %.3f ns, shift-mode hold %.3f ns after the ECO" \
    $setup_slack $hold_slack $shift_hold]
}
