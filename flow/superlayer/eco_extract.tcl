# ============================================================================
# eco_extract.tcl : parasitics of a routed partition for its ECO
# ============================================================================

# A session of its own, since the extraction rewrites the routed wires:
# the router then cannot read its access wires at the SRAM pins back
# (DRT-1010) and the minimum-area patches are lost
source [file join [file dirname [info script]] eco_views.tcl]

read_routed $::env(ECO_DATABASE)
extract_and_read $::env(ECO_PARASITICS)
report_state "extracted $::env(ECO_PARASITICS)"
