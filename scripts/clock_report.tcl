# ============================================================================
# clock_report.tcl : flat insertion and skew over both levels
# ============================================================================

# Run from the checkout root, one corner per session:
#   CORNER=slow sta -no_splash -exit scripts/clock_report.tcl

set root       [expr { [info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : [pwd] }]
set corner     [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
set mode       [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set platform   [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/ihp-sg13g2" }]
set top_dir    [expr { [info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$root/build/signoff/concentrator" }]
set block_dir  [expr { [info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "$root/build/signoff/superlayer" }]
set top_netlist     [expr { [info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$top_dir/layout/final.v" }]
set top_spef        [expr { [info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_dir/parasitics/$corner.spef" }]
set block_netlist   [expr { [info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "$block_dir/layout/final.v" }]
set block_spef      [expr { [info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : "$block_dir/parasitics/$corner.spef" }]
set sram       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# Limits of the specification
set skew_limit      0.6
set insertion_limit 5.1

set partitions {u_sl0 u_sl1 u_sl2 u_sl3}
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}
if { ![dict exists $libraries $corner] } {
  puts "clock_report: unknown corner $corner"
  exit 2
}
foreach file [list $top_netlist $top_spef $block_netlist $block_spef] {
  if { ![file readable $file] } {
    puts "clock_report: missing input $file"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Flat design of one corner
# ----------------------------------------------------------------------------

lassign [dict get $libraries $corner] cell_lib sram_lib
read_liberty $platform/lib/$cell_lib
read_liberty ${sram}$sram_lib

read_verilog $block_netlist
read_verilog $top_netlist
link_design concentrator

read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $block_spef
}

set ::clock_tree_built 1
read_sdc $root/constraints/concentrator/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrival at every register clock pin
# ----------------------------------------------------------------------------

# Arrivals are the late ones of this corner on both sides of the spread,
# so the derates of the mode do not enter the skew
set failed 0
set levels [linsert $partitions 0 top]

puts ""
puts "Clock insertion and skew, corner $corner, mode $mode"
puts [format "%-10s %-8s %9s %9s %9s %9s" clock level registers min mean max]
puts [string repeat - 60]

foreach clock {core_clk bx_clk} {
  set arrivals [dict create]
  foreach level $levels {
    dict set arrivals $level {}
  }
  foreach pin [get_pins -of [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) > 1e6 } {
      continue
    }
    set level [lindex [split [get_full_name $pin] "/"] 0]
    if { [lsearch -exact $partitions $level] < 0 } {
      set level top
    }
    dict lappend arrivals $level $arrival
  }

  set all {}
  foreach level $levels {
    set values [lsort -real [dict get $arrivals $level]]
    if { [llength $values] == 0 } {
      puts [format "%-10s %-8s %9s" $clock $level none]
      set failed 1
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "%-10s %-8s %9d %9.3f %9.3f %9.3f" $clock $level [llength $values] \
      [lindex $values 0] $mean [lindex $values end]]
    lappend all {*}$values
  }
  if { [llength $all] == 0 } {
    continue
  }

  set all [lsort -real $all]
  set insertion [lindex $all end]
  set skew [expr { $insertion - [lindex $all 0] }]
  set verdict PASS
  if { $skew > $skew_limit || $insertion > $insertion_limit } {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-10s %-8s %9d insertion %.3f (limit %.1f) skew %.3f (limit %.1f) %s" \
    $clock all [llength $all] $insertion $insertion_limit $skew $skew_limit $verdict]
  puts [string repeat - 60]
}

if { $failed } {
  puts "clock_report: FAIL at $corner"
  exit 1
}
puts "clock_report: PASS at $corner"
exit 0
