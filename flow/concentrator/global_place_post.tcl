# ============================================================================
# global_place_post.tcl : free the stations and stitch the top's scan
# ============================================================================

# Station flops were held in their band through global placement
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "*_station_*" [$inst getName]] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "global_place_post: $released station flops released"

source [file join [file dirname [info script]] .. .. scripts scan_stitch.tcl]
