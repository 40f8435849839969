# ============================================================================
# detail_route_pre.tcl : plain fill ahead of detailed routing
# ============================================================================

# Fill goes in before the router, so that the router sees the fill's rails.
# Decap cells are left out because they break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
