# ============================================================================
# eco_extract.tcl : parasitics of the routed concentrator for its ECO
# ============================================================================

source [file join [file dirname [info script]] eco_views.tcl]

read_routed $results/5_3_fillcell.odb
write_scaled_parasitics eco_before
read_scaled_parasitics eco_before
report_state "routed database"
