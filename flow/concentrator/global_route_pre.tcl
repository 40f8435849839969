# ============================================================================
# global_route_pre.tcl : concentrator tracks, layer use and edge diodes
# ============================================================================

# ----------------------------------------------------------------------------
# Tracks on the cell grid
# ----------------------------------------------------------------------------

# The platform's tracks on Metal1 to Metal5 miss the sites (0.48 um) and
# rows (9 x 0.42 um), which slows pin access, so they are made again here.
# TopMetal1 keeps the platform's tracks.
set block [ord::get_db_block]
foreach grid [$block getTrackGrids] {
  if { [[$grid getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5} } {
    odb::dbTrackGrid_destroy $grid
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# ----------------------------------------------------------------------------
# Layer use
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_layers.tcl]

# The clock trunks' double-width rule is taken off before routing. Nets
# under that rule were left in pieces by the detailed router in the
# partition's first sign-off run.
set released 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "global_route_pre: non-default rule taken off $released nets"

# ----------------------------------------------------------------------------
# Diodes at the partitions' edges
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] partition_antennas.tcl]
