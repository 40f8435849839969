# ============================================================================
# place.mk : concentrator placement settings
# ============================================================================

export PLACE_DENSITY = 0.65

# The top's own segment of each chain runs from scan_in to u_sl0
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/concentrator/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/connect_supplies.tcl
export SCAN_NEXT_INSTANCE    = u_sl0
