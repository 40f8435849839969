# ============================================================================
# read_views.tcl : read a level's LEF and Liberty views into OpenROAD
# ============================================================================

set level    $::env(VIEW_LEVEL)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/$level.lef

set master [[ord::get_db] findMaster $level]
if { $master == "NULL" } {
  error "$level.lef holds no macro $level"
}
puts "view lef.class [$master getType]"
puts "view lef.size_um [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]"

set pins {}
set shapeless 0
set layers {}
dict set supplies POWER  0
dict set supplies GROUND 0
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getName] ni $layers } {
        lappend layers [$layer getName]
      }
    }
  }
  if { $shapes == 0 } {
    incr shapeless
  }
  set type [$mterm getSigType]
  if { $type in {POWER GROUND} } {
    dict incr supplies $type
  }
  lappend pins [$mterm getName]
}
puts "view lef.pins [llength $pins]"
puts "view lef.power_pins [dict get $supplies POWER]"
puts "view lef.ground_pins [dict get $supplies GROUND]"
puts "view lef.pins_without_shape $shapeless"
puts "view lef.pin_layers [lsort $layers]"
puts "view lef.obstructions [llength [$master getObstructions]]"

# ----------------------------------------------------------------------------
# Liberty at each corner
# ----------------------------------------------------------------------------

# Every bit of a bus is a pin of its own in both views. write_timing_model
# gives the supplies as plain pins, so they are compared too.
foreach corner {slow typ fast} {
  read_liberty $views/${level}_$corner.lib
  set cell [get_lib_cells ${level}_$corner/$level]
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if { ![$pin is_bus] } {
      lappend names [get_name $pin]
    }
  }
  set missing 0
  foreach name $pins {
    if { $name ni $names } {
      incr missing
    }
  }
  set extra {}
  foreach name $names {
    if { $name ni $pins } {
      lappend extra $name
    }
  }
  puts "view liberty.$corner.pins [llength $names]"
  puts "view liberty.$corner.lef_pins_missing $missing"
  puts "view liberty.$corner.pins_not_in_lef [llength $extra] $extra"
  puts "view liberty.$corner.arc_sets [llength [$cell timing_arc_sets]]"
}
puts "view done"
