# ============================================================================
# partition_cts.tcl : superlayer clock trees and repair after them
# ============================================================================

set root     [pwd]
set platform [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/ihp-sg13g2" }]
set results  [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/superlayer/results/ihp-sg13g2/superlayer/base" }]
set sdc_file [expr { [info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/superlayer/func.sdc" }]
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Views and placed database
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib

read_db $results/3_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# Withdrawn cells stay out of the tree and of every repair
set withdrawn {}
set list_file [open $root/flow/qualified_cells.csv]
foreach line [split [read $list_file] "\n"] {
  lassign [split $line ","] cell status
  if { $status == "withdrawn" } {
    lappend withdrawn $cell
  }
}
close $list_file
set_dont_use $withdrawn

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too, so no leaf cluster
# may take more than 8 sinks. The non-default rule is set by hand below,
# because the tree's own rule stops repair_timing later (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size        4 \
  -distance_between_buffers     100 \
  -apply_ndr                    none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Non-default rule on the upper levels
# ----------------------------------------------------------------------------

# Double width and spacing on every clock net that drives only buffers, so
# that the levels above the leaves see less coupling and resistance
set block [ord::get_db_block]
create_ndr -name clock_double -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set ndr [$block findNonDefaultRule clock_double]

set upper_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads 0
  set buffer_loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      if { [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]] } {
        incr buffer_loads
      }
    }
  }
  if { $loads > 0 && $loads == $buffer_loads } {
    $net setNonDefaultRule $ndr
    incr upper_nets
  }
}
puts "partition_cts: clock_double on $upper_nets upper clock nets"

# ----------------------------------------------------------------------------
# Legalize the tree
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which is
# known only now, so the constraints are read again with the tree marked
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks core_clk
report_clock_latency -clocks bx_clk

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

if { ![info exists ::env(CLOCK_SKIP_REPAIR)] || !$::env(CLOCK_SKIP_REPAIR) } {
  repair_timing -setup -setup_margin 0.0 -verbose
  repair_timing -hold -hold_margin 0.1 -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results/4_1_cts.odb
write_sdc $results/4_cts.sdc
