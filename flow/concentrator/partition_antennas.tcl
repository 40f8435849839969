# ============================================================================
# partition_antennas.tcl : diodes at the partitions' edges
# ============================================================================

# The partition's abstract carries no antenna data, so the router sees no
# gate area behind a partition input and no diffusion behind its outputs.
# A diode goes beside every partition input pin and beside every gate that
# a partition output drives, before global routing.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set clear  [expr { round(12.0 * $dbu) }]

proc add_diode { block diode net x y } {
  set name "partition_diode_[$net getId]_[llength [$net getITerms]]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set inputs  0
set outputs 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "superlayer" } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    if { [$iterm isInputSignal] } {
      # Outside the partition, across the edge that holds the pin
      if { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] } {
        set y [expr { [$box yMin] - $clear }]
      } else {
        set y [expr { [$box yMax] + $clear }]
      }
      add_diode $block $diode $net $x $y
      incr inputs
    } else {
      foreach load [$net getITerms] {
        if { $load == $iterm || ![$load isInputSignal] } {
          continue
        }
        lassign [[$load getInst] getLocation] load_x load_y
        add_diode $block $diode $net $load_x $load_y
        incr outputs
      }
    }
  }
}
puts "partition_antennas: $inputs diodes at partition inputs, $outputs at gates the partitions drive"

global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
