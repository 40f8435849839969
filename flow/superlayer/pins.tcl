# ============================================================================
# pins.tcl : superlayer pin placement by edge and lane
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set track   0.48
set margin  30.0
set die_left   [expr { [$die xMin] / double($dbu) }]
set die_right  [expr { [$die xMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_top    [expr { [$die yMax] / double($dbu) }]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread a group evenly over an x range of one edge, on Metal4 tracks
proc spread_pins { names x1 x2 y track } {
  set count [llength $names]
  if { $count == 0 } {
    utl::error FLW 4 "pin group for $x1 to $x2 is empty"
  }
  set pitch [expr { ($x2 - $x1) / $count }]
  set index 0
  foreach name $names {
    set x [expr { round(($x1 + ($index + 0.5) * $pitch) / $track) * $track }]
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.3 2.0} \
      -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North edge: layer ports above their lanes
# ----------------------------------------------------------------------------

# Layers 0 and 2 sit in the west column, 1 and 3 in the east one. Layers 2
# and 3 take the inner quarters, nearest the channel that their nets follow.
set quarter [expr { ($die_right - $die_left - 2 * $margin) / 4.0 }]
set order   {0 2 3 1}
for {set slot 0} {$slot < 4} {incr slot} {
  set layer [lindex $order $slot]
  set x1 [expr { $die_left + $margin + $slot * $quarter }]
  set x2 [expr { $x1 + $quarter }]
  spread_pins [ports_matching $block [list "tdc_l${layer}_*"]] $x1 $x2 $die_top $track
}

# ----------------------------------------------------------------------------
# South edge: time stream, configuration, clocks and test, readout
# ----------------------------------------------------------------------------

set span [expr { $die_right - $die_left - 2 * $margin }]
set groups [list \
  [list 0.00 0.32 {time_*}] \
  [list 0.32 0.57 {cfg_*}] \
  [list 0.57 0.67 {core_clk bx_clk core_rst_n bx_rst_n scan_en test_mode scan_in* scan_out*}] \
  [list 0.67 1.00 {evt_*}]]

foreach group $groups {
  lassign $group from to patterns
  set x1 [expr { $die_left + $margin + $from * $span }]
  set x2 [expr { $die_left + $margin + $to * $span }]
  spread_pins [ports_matching $block $patterns] $x1 $x2 $die_bottom $track
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] != "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    utl::error FLW 5 "port [$bterm getName] has no place"
  }
}
