# ============================================================================
# eco_extract.tcl : parasitics of the rerouted partition
# ============================================================================

# A session of its own, since the extraction rewrites the routed wires:
# the router then cannot read its access wires at the SRAM pins back
# (DRT-1010) and the minimum-area patches are lost
source [file join [file dirname [info script]] eco_views.tcl]

read_routed $::env(OBJECTS_DIR)/5_4_eco_routed.odb
extract_and_read eco_rerouted
report_state "after the reroute"
