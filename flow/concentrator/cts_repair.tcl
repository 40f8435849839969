# ============================================================================
# cts_repair.tcl : concentrator timing repair on the built clock tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree stands, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks core_clk
report_clock_latency -clocks bx_clk
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Scan enable and test mode are constants in both modes' constraints, so
# the resizer would leave their nets unbuffered. Case analysis is lifted
# for the one repair that builds their trees, and read again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing_helper

# Hold in scan shift, where each chain link is a flop-to-flop path with no
# logic. Hold does not depend on the period, so the functional clocks serve.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
report_worst_slack -min
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
