# ============================================================================
# global_route.tcl : concentrator global routing and antenna repair
# ============================================================================

# This replaces the stock step, whose incremental rerouting after power
# recovery stops on the strip's remaining overflow (GRT-0116) although the
# first pass was allowed to end with it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each repair round reroutes incrementally, and with the strip's overflow
# every such reroute runs the full congestion iterations again, so the
# repair is run only where the overflow allows it (MAX_REPAIR_ANTENNAS_ITER_GRT)
if { $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) > 0 } {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
