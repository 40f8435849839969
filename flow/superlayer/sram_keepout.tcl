# ============================================================================
# sram_keepout.tcl : signal routing kept off the SRAM rows
# ============================================================================

# Metal3 and nearly all of Metal4 are the SRAMs' own, and the SRAM grid's
# Metal5 straps take a quarter of Metal5. The global router still counted
# the gaps as tracks, and an ECO reroute with congestion allowed laid a
# long net through them that the detailed router could only short to the
# straps. Metal4 and Metal5 are therefore closed to signal wires over every
# SRAM, so nets between the bands cross the rows in the centre channel.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  foreach name {Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr added
  }
}
if { $added != 8 } {
  utl::error FLW 7 "expected routing keep-outs over 4 SRAMs, made $added"
}
puts "sram_keepout: Metal4 and Metal5 closed over [expr { $added / 2 }] SRAMs"
