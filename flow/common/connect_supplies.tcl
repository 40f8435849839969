# ============================================================================
# connect_supplies.tcl : supply pins of cells added in placement
# ============================================================================

# Repair buffers added during placement have no supply connection until
# the final report, so the placed database would hold loose supply pins.
global_connect
