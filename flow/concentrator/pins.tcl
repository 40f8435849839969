# ============================================================================
# pins.tcl : concentrator pins above the partitions and at the corner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set track 0.48
set die_left   [expr { [$die xMin] / double($dbu) }]
set die_top    [expr { [$die yMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]

# ----------------------------------------------------------------------------
# North edge: each TDC port above its partition pin
# ----------------------------------------------------------------------------

# The partitions are placed later, at the same pitch as in macros.tcl, so the
# pin offsets are taken from the partition master and that pitch.
set master [[ord::get_db] findMaster superlayer]
if { $master == "NULL" } {
  utl::error FLW 10 "superlayer master not loaded"
}
set core      [$block getCoreArea]
set width     [expr { [$master getWidth] / double($dbu) }]
set pitch     [expr { ceil(($width + 40.0) / 0.48) * 0.48 }]
set row_width [expr { 3 * $pitch + $width }]
set first_x   [expr { round(([$core xMin] + [$core xMax]) / 2.0 / $dbu / 0.48 - $row_width / 2.0 / 0.48) * 0.48 }]

foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { ![regexp {^tdc_l(\d)_(.*)$} $name -> layer rest] } {
    continue
  }
  set offset [expr { ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2.0 / $dbu }]
  for {set partition 0} {$partition < 4} {incr partition} {
    set port "tdc_s${partition}_l${layer}_${rest}"
    if { [$block findBTerm $port] == "NULL" } {
      utl::error FLW 11 "no top port $port for partition pin $name"
    }
    set x [expr { round(($first_x + $partition * $pitch + $offset) / $track) * $track }]
    place_pin -pin_name $port -layer Metal4 -location [list $x $die_top] -pin_size {0.3 2.0} \
      -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# West edge, south end: clocks, resets, test, downlink and uplink
# ----------------------------------------------------------------------------

# The PLL and the link transceiver sit at the southwest corner
set corner_ports {}
foreach pattern {core_clk bx_clk core_rst_n bx_rst_n test_mode scan_en scan_in* scan_out* dl_frame* ul_valid ul_ready ul_data*} {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend corner_ports [$bterm getName]
    }
  }
}
set y [expr { $die_bottom + 20.16 }]
foreach port $corner_ports {
  place_pin -pin_name $port -layer Metal3 -location [list $die_left $y] -pin_size {2.0 0.3} \
    -force_to_die_boundary
  set y [expr { $y + 3.36 }]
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
    utl::error FLW 12 "port [$bterm getName] has no place"
  }
}
