# ============================================================================
# macros.tcl : concentrator partition row and event SRAMs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set north_strip 30.0
set channel     40.0
set sram_lift   20.16
set station_band 37.8
set site_x      0.48
set row_y       3.78

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

# ----------------------------------------------------------------------------
# Partitions in a row under the north strip
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "superlayer" } {
    lappend partitions [list [$inst getName] $inst]
  }
}
if { [llength $partitions] != 4 } {
  utl::error FLW 7 "expected 4 superlayer partitions, found [llength $partitions]"
}
set partitions [lsort -dictionary -index 0 $partitions]

set master [[lindex $partitions 0 1] getMaster]
set width  [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set pitch  [expr { ceil(($width + $channel) / $site_x) * $site_x }]
set row_width [expr { 3 * $pitch + $width }]
set first_x [expr { round(($core_left + $core_right - $row_width) / 2.0 / $site_x) * $site_x }]
set row_bottom [expr { floor(($core_top - $north_strip - $height) / $row_y) * $row_y }]
if { $first_x < $core_left || $row_bottom - $core_bottom < 250.0 } {
  utl::error FLW 8 "core too small for the partition row"
}

set index 0
foreach entry $partitions {
  lassign $entry name inst
  set x [expr { $first_x + $index * $pitch }]
  place_macro -macro_name $name -location [list $x $row_bottom] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.2f %.2f R0" $name $x $row_bottom]
  incr index
}

# Channels between partitions carry routing only. Their rows and the rows
# in the SRAM halos are cut in rows.tcl, not blocked here, because the global
# placer counts every placement blockage against each region.

# ----------------------------------------------------------------------------
# Register stations under their partitions
# ----------------------------------------------------------------------------

# Each partition's time, configuration and readout stations sit in a band of
# ten rows three rows under it, so that no station-to-station path is longer than
# one partition pitch. The placer keeps other cells out of a region, so the
# band is no deeper than the stations need.
for {set index 0} {$index < 4} {incr index} {
  set x1 [expr { round(($first_x + $index * $pitch) * $dbu) }]
  set x2 [expr { round(($first_x + $index * $pitch + $width) * $dbu) }]
  set region [odb::dbRegion_create $block "stations_$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 [expr { round(($row_bottom - $station_band - 11.34) * $dbu) }] \
    $x2 [expr { round(($row_bottom - 11.34) * $dbu) }]
  set group [odb::dbGroup_create $region "stations_$index"]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match "*_station_${index}.*" $name] || [string match "*_station_?_${index}.*" $name] } {
      $group addInst $inst
      incr members
    }
  }
  puts "macros: $members station cells under partition $index"
}

# ----------------------------------------------------------------------------
# Event SRAMs in the south strip, pins up
# ----------------------------------------------------------------------------

# One SRAM under u_sl0 and one under u_sl1, each centred under its partition
# and mirrored so that its pin edge faces the band under the partitions
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    lappend srams [list [$inst getName] $inst]
  }
}
if { [llength $srams] != 2 } {
  utl::error FLW 9 "expected 2 event SRAMs, found [llength $srams]"
}
set srams [lsort -dictionary -index 0 $srams]

set index 0
foreach entry $srams {
  lassign $entry name inst
  set sram_width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set x [expr { round(($first_x + $index * $pitch + ($width - $sram_width) / 2.0) / $site_x) * $site_x }]
  set y [expr { round(($core_bottom + $sram_lift) / $row_y) * $row_y }]
  place_macro -macro_name $name -location [list $x $y] -orientation MX
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.2f %.2f MX" $name $x $y]
  incr index
}

# ----------------------------------------------------------------------------
# Stock macro placer
# ----------------------------------------------------------------------------

# ORFS runs its own macro placer after this script, and with every macro
# already fixed it stops (MPL-0065). It is replaced for this session only.
proc rtl_macro_placer { args } {
  puts "macros: placed by script, rtl_macro_placer skipped"
}
