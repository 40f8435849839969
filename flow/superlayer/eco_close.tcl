# ============================================================================
# eco_close.tcl : repairs, antennas and fill after the partition reroute
# ============================================================================

source [file join [file dirname [info script]] eco_views.tcl]
source [file join [file dirname [info script]] .. common eco_bar.tcl]

# A session of its own: in the session of the full reroute, the antenna
# round after 62 diodes started from 1,897 violations and stalled at 73
# Metal5 shorts, while the same diodes on the reloaded database routed
# clean in 4 rounds (255 s)
read_routed $::env(OBJECTS_DIR)/5_4_eco_routed.odb
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]

file delete -force $::env(REPORTS_DIR)/5_5_eco_drc.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1 -droute_end_iter 30]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}

# ----------------------------------------------------------------------------
# Timing and electrical repair on the rerouted wires
# ----------------------------------------------------------------------------

# The full reroute lengthens some nets beyond the first session's estimate
# (three SRAM data inputs at 0.62 ns against 0.595 in route 3), and
# repair_design, which estimates its nets, does not see them. Buffers that
# drive an SRAM input past 90% of its limit on the wires extracted by the
# session before are resized to sg13g2_buf_8, and only the nets at
# resized cells are routed again.
read_scaled_parasitics eco_rerouted

set before [cell_masters]

# Nets with a deck violation that the router does not see
set reroute_nets {}
set stream [open [file join [file dirname [info script]] eco_reroute.txt]]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if { $line != "" && [string index $line 0] != "#" } {
    lappend reroute_nets $line
  }
}
close $stream

global_route -start_incremental

# Setup and hold on the rerouted wires. The first session repairs on the
# router's wires, and its reroute can lengthen a net past what it repaired
# for: on partition route 10 a path through g_layer[1].u_reorder went from
# +0.10 ns before the reroute to -0.32 ns after it.
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
set setup_slack [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold_slack  [expr { [sta::worst_slack_cmd min] * 1e9 }]
puts [format "eco: rerouted wires: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
# Sizing and pin swaps only. On the 1.1 build, buffering here added 29
# buffers, 28 of them in one chain on a reorder path that had 2.3 ns to
# spare, took 2.29 ns of it, and the partition signed off at +0.017 ns.
# Without buffering the repair reached the same slack on its own view,
# and the extraction read +0.198 ns.
if { $setup_slack < 0.05 } {
  repair_timing -setup -setup_margin 0.1 -skip_buffering -verbose
}
# Hold is repaired below 0.03 ns, not only below zero, so that the
# partition keeps a margin on these wires, which sign-off reads too (an
# SRAM address path behind the SRAM's delayed clock had +0.004 ns)
if { $hold_slack < 0.03 } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# SRAM input slew
set resized {}
foreach entry [sram_inputs_near_limit 0.9 {}] {
  lassign $entry pin iterm slew
  set pin_name [get_full_name $pin]
  set output [[$iterm getNet] getFirstOutput]
  if { $output == "NULL" } {
    error "eco: $pin_name at $slew ns has no driving cell"
  }
  set driver [$output getInst]
  set master [[$driver getMaster] getName]
  if { [lsearch $resized [$driver getName]] >= 0 } {
    continue
  }
  if { ![regexp {^sg13g2_buf_(2|4)$} $master] } {
    error "eco: $pin_name at $slew ns is driven by $master, which the ECO cannot resize"
  }
  puts [format "eco: %s at %.3f ns, %s resized from %s" $pin_name $slew [$driver getName] $master]
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells sg13g2_buf_8] 0]
  lappend resized [$driver getName]
}

set changed [legalize_changed $before]
puts "eco: [llength $changed] cells added or resized on the rerouted wires"

if { [llength $changed] > 0 || [llength $reroute_nets] > 0 } {
  set touched [dict create]
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco: net $name of eco_reroute.txt not found"
    }
    dict set touched $name $net
  }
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
  detailed_route {*}$route_args
} else {
  global_route -end_incremental -allow_congestion
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if { [check_antennas] == 0 } {
    break
  }
  repair_antennas -diode_only
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Diodes at gates left over
# ----------------------------------------------------------------------------

# repair_antennas searches for a diode site in the gate's own column, so in
# a full row its diodes can land on another piece of the net (route 4 left
# hold15193/A at 215 against 200, with three diodes 15 to 45 um north and
# a free gap 3 um south-west under the violating Metal2). A gate that is
# still over a ratio gets a diode legalized from its own pin position, and
# its net is routed again.
set report $::env(REPORTS_DIR)/5_4_eco_antennas_left.log
check_antennas -report_file $report

set stream [open $report]
set violated [dict create]
set net_name ""
set pin_name ""
foreach line [split [read $stream] "\n"] {
  if { [regexp {^Net:\s+(\S+)} $line -> net_name] } {
    set pin_name ""
  } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } {
  } elseif { [string match "*(VIOLATED)*" $line] } {
    if { $pin_name == "" } {
      error "eco: violation without a pin in $report: $line"
    }
    dict set violated $pin_name $net_name
  }
}
close $stream

# The router's checker leaves out an SRAM pin's own metal and credits a
# driver that a higher metal joins, so the pins that the kit's deck flags
# without that credit (Antenna ratios without late diode credit) get a
# diode too
set stream [open $::env(FLOW_ROOT)/flow/superlayer/antenna_pins.txt]
foreach pin_name [split [string trim [read $stream]] "\n"] {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if { $inst == "NULL" || [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] == "NULL" } {
    error "eco: listed antenna pin $pin_name not found"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  dict set violated $pin_name [[$iterm getNet] getName]
}
close $stream

set diode_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_ANTENNACELL" && $diode_master == "" } {
      set diode_master $master
    }
  }
}

if { [dict size $violated] > 0 } {
  if { $diode_master == "" } {
    error "eco: no antenna cell in the libraries"
  }
  set before [cell_masters]
  global_route -start_incremental

  set touched [dict create]
  set count 0
  dict for {pin_name net_name} $violated {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if { $inst == "NULL" } {
      error "eco: antenna pin $pin_name not found"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master eco_diode_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    foreach diode_pin [$diode getITerms] {
      if { [$diode_pin isInputSignal] } {
        $diode_pin connect $net
      }
    }
    puts "eco: diode eco_diode_$count for $pin_name on [$net getName]"
    dict set touched [$net getName] $net
    incr count
  }

  set changed [legalize_changed $before]
  foreach inst $changed {
    puts "eco: [$inst getName] placed at [$inst getLocation]"
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }

  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# The last detailed route must end clean, or the stage stops before
# streaming a layout with shorts (partition route 7 went on with 84 left).
# Without a route in this session the reroute session's report stands.
set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
if { ![file exists $drc_report] } {
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if { $violations > 0 } {
  error "eco: $violations router violations left in [file tail $drc_report]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's minimum-area
# patches (over 9,000 Metal2 to Metal4 misses at sign-off otherwise)
write_db $results/5_4_eco.odb

extract_and_read eco_after
report_state "after the ECO"

# A miss here would reach sign-off (partition route 10 went on at -0.32 ns).
# The stage checks only for its database, so the database goes before the
# error, or the stage would go on with the miss.
set min_slack [eco_slack_bar]
set setup_slack [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold_slack  [expr { [sta::worst_slack_cmd min] * 1e9 }]
puts [format "eco: after the ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if { $setup_slack < $min_slack || $hold_slack < $min_slack } {
  file delete $results/5_4_eco.odb
  utl::error FLW 16 [format "eco: setup %.3f ns, hold %.3f ns after the ECO" $setup_slack $hold_slack]
}
