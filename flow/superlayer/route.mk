# ============================================================================
# route.mk : superlayer routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Set before global route rather than in FASTROUTE_TCL, which the floorplan
# reads, so that the placer does not inflate cells by these figures
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_ROOT)/flow/superlayer/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed route and finishing
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap cells break Metal1 spacing (M1.b) in the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
