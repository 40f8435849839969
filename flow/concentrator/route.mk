# ============================================================================
# route.mk : concentrator routing and final settings
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_ROOT)/flow/concentrator/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 0
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_ROOT)/flow/concentrator/detail_route_pre.tcl

# The strip across the event SRAM under u_sl1 carries more horizontal nets
# than global routing finds tracks for, and the overflow does not clear in
# its iterations. Global routing is allowed to end with it so that detailed
# routing and the sign-off can judge the layout, and the detailed router's
# iterations are bounded. The overflow stands as an open item of the run.
export GLOBAL_ROUTE_ARGS           = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 8
export SKIP_INCREMENTAL_REPAIR      = 1
export FILL_CELLS                   =

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The partition's GDS is merged once its own flow has written it
ifneq ($(wildcard $(PARTITION)/6_final.gds),)
export ADDITIONAL_GDS += $(PARTITION)/6_final.gds
else
export GDS_ALLOW_EMPTY = superlayer
endif
