# ============================================================================
# macros.tcl : superlayer SRAM rows, halos and channel
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set north_band 250.0
set south_band 150.0
set channel    60.0
set halo       10.0
set wire_strip 60.0
set lane_min   40.0
set site_x     0.48
set row_y      3.78

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

# ----------------------------------------------------------------------------
# SRAMs by layer
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    set name [$inst getName]
    if { ![regexp {(?:lane|layer|_l)\D{0,3}(\d)} $name -> layer] } {
      utl::error FLW 2 "no layer index in SRAM instance $name"
    }
    lappend srams [list $layer $inst]
  }
}
if { [llength $srams] != 4 } {
  utl::error FLW 3 "expected 4 SRAMs, found [llength $srams]"
}
set srams [lsort -integer -index 0 $srams]

set master [[lindex $srams 0 1] getMaster]
set width  [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# ----------------------------------------------------------------------------
# Two rows of two, pin edges facing the central band
# ----------------------------------------------------------------------------

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

# Columns flush with the core edges, since a sliver of rows beside an SRAM
# would carry rails that no strap reaches (PDN-0179)
set left_x  $core_left
set right_x [expr { floor(($core_right - $width) / $site_x) * $site_x }]
if { $right_x - $left_x - $width < $channel } {
  utl::error FLW 6 "core too narrow for a $channel um channel between the SRAM columns"
}
set north_y [snap [expr { $core_top - $north_band - $height }] $row_y]
set south_y [snap [expr { $core_bottom + $south_band }] $row_y]

# Layers 0 and 1 in the north row (R0, pins down), 2 and 3 in the south row (MX, pins up)
set places [list \
  [list $left_x  $north_y R0] \
  [list $right_x $north_y R0] \
  [list $left_x  $south_y MX] \
  [list $right_x $south_y MX]]

foreach entry $srams place $places {
  lassign $entry layer inst
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macros: layer $layer [$inst getName] at $x $y $orientation"
}

# ----------------------------------------------------------------------------
# Halos and the channel between the columns
# ----------------------------------------------------------------------------

proc hard_blockage { block dbu x1 y1 x2 y2 } {
  odb::dbBlockage_create $block \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
}

foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  hard_blockage $block $dbu \
    [expr { [$box xMin] / double($dbu) - $halo }] [expr { [$box yMin] / double($dbu) - $halo }] \
    [expr { [$box xMax] / double($dbu) + $halo }] [expr { [$box yMax] / double($dbu) + $halo }]
}

# The channel carries the vertical nets past the SRAMs in a wire strip
# beside each column, and keeps a lane of rows at its centre for their
# repeaters.
set channel_x1 [expr { $left_x + $width }]
set channel_x2 $right_x
set lane_x1 [expr { $core_left + ceil(($channel_x1 + $wire_strip - $core_left) / $site_x) * $site_x }]
set lane_x2 [expr { $core_left + floor(($channel_x2 - $wire_strip - $core_left) / $site_x) * $site_x }]
if { $lane_x2 - $lane_x1 < $lane_min } {
  utl::error FLW 15 "channel of [format %.2f [expr { $channel_x2 - $channel_x1 }]] um too narrow for a cell lane"
}
set strips [list [list $channel_x1 $lane_x1] [list $lane_x2 $channel_x2]]
puts [format "macros: cell lane %.2f to %.2f um in the channel" $lane_x1 $lane_x2]
foreach y [list $north_y $south_y] {
  foreach strip $strips {
    hard_blockage $block $dbu [lindex $strip 0] [expr { $y - $halo }] \
      [lindex $strip 1] [expr { $y + $height + $halo }]
  }
}

# Rows level with the SRAM rows are cut down to the lane. In the wire
# strips their Metal1 rails would take via stacks up to every TopMetal1
# strap, and those stacks block the Metal2 and Metal4 tracks that the
# crossing nets need.
set removed_rows 0
set lane_rows 0
foreach y [list $north_y $south_y] {
  set low  [expr { round(($y - $halo) * $dbu) }]
  set high [expr { round(($y + $height + $halo) * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $low && [$box yMax] <= $high } {
      set site   [$row getSite]
      set name   [$row getName]
      set orient [$row getOrient]
      set row_y  [lindex [$row getOrigin] 1]
      odb::dbRow_destroy $row
      incr removed_rows
      set sites [expr { int(round(($lane_x2 - $lane_x1) / $site_x)) }]
      odb::dbRow_create $block ${name}_lane $site [expr { round($lane_x1 * $dbu) }] $row_y \
        $orient HORIZONTAL $sites [$site getWidth]
      incr lane_rows
    }
  }
}
puts "macros: $removed_rows rows level with the SRAM rows removed, $lane_rows lane rows kept"

# ----------------------------------------------------------------------------
# Stock macro placer
# ----------------------------------------------------------------------------

# ORFS runs its own macro placer after this script, and with every macro
# already fixed it stops (MPL-0065). It is replaced for this session only.
proc rtl_macro_placer { args } {
  puts "macros: placed by script, rtl_macro_placer skipped"
}
