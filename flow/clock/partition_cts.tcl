# ============================================================================
# partition_cts.tcl : superlayer clock trees and repair after them
# ============================================================================

set root     [expr { [info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : [pwd] }]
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
# because the tree's own rule can stop repair_timing later (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers     200 \
  -apply_ndr                    none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Non-default rule on the upper levels
# ----------------------------------------------------------------------------

# Double width and spacing on every clock net that drives only buffers, so
# that the levels above the leaves see less coupling and resistance
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gate outputs
# ----------------------------------------------------------------------------

# sg13g2_slgcp_1 is the only qualified clock gate, and with the root of its
# own tree placed far away it gives slews near 1 ns. Each gate whose output
# slew is over 0.2 ns gets a buffer right beside it.
set gate_buffers 0
foreach gate [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1"] {
  set output [get_pins -of $gate -filter "direction==output"]
  if { [get_property $output slew_max_rise] < 0.2 } {
    continue
  }
  set loads [get_pins -of [get_nets -of $output] -filter "direction==input"]
  set location [[sta::sta_to_db_inst $gate] getLocation]
  set name "clock_gate_drive_${gate_buffers}"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  incr gate_buffers
}
detailed_placement
estimate_parasitics -placement
puts "partition_cts: $gate_buffers clock gates buffered"

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------

# The builder does not balance gated branches against free ones, and some
# registers arrive up to 0.5 ns before the bulk of their clock. Registers
# more than 0.25 ns before the 95th percentile get a buffer of their own in
# front of them, one group for each driver, for up to three rounds.
# Arrivals are the slow corner's, which is the larger of the two loaded.
set early_margin 0.25
set clock_sinks {}
foreach clock {core_clk bx_clk} {
  lappend clock_sinks $clock [get_pins -of [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"]
}

set added 0
for {set round 0} {$round < 3} {incr round} {
  foreach {clock sinks} $clock_sinks {
    set arrivals {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if { abs($arrival) < 1e6 } {
        lappend arrivals [list $pin $arrival]
      }
    }
    set sorted [lsort -real -index 1 $arrivals]
    set target [lindex $sorted [expr { int(0.95 * ([llength $sorted] - 1)) }] 1]

    set groups [dict create]
    foreach entry $arrivals {
      lassign $entry pin arrival
      if { $arrival < $target - $early_margin } {
        set driver [get_full_name [get_pins -of [get_nets -of $pin] -filter "direction==output"]]
        dict lappend groups $driver $pin
      }
    }

    foreach driver [dict keys $groups] {
      set pins [dict get $groups $driver]
      set location [[sta::sta_to_db_inst [get_cells -of [lindex $pins 0]]] getLocation]
      set name "clock_early_${added}"
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
      incr added
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "partition_cts: $added buffers ahead of early registers"

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which is
# known only now, so the constraints are read again with the tree marked
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -clocks core_clk -scenes $corner
  report_clock_latency -clocks bx_clk -scenes $corner
}

# Mean internal insertion at the slow corner, from the clock pin to the
# registers, for the balance of the top's registers against this tree
set latency_file [open $results/clock_latency.txt w]
foreach clock {core_clk bx_clk} {
  set root_iterm [lindex [[$block findNet $clock] getITerms] 0]
  set root_pin [get_pins [[$root_iterm getInst] getName]/[[$root_iterm getMTerm] getName]]
  set port_arrival [get_property $root_pin arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) < 1e6 } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  puts $latency_file [format "%-10s %6.3f" $clock [expr { $sum / $count - $port_arrival }]]
}
close $latency_file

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
