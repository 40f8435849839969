# ============================================================================
# insertion_split.tcl : trunk and partition share of the insertion
# ============================================================================

# Run from the checkout root, one corner per session:
#   CORNER=slow sta -no_splash -exit scripts/insertion_split.tcl
#
# Every arrival is the late rising one of the corner, with the mode's OCV
# derates applied as in the clock report (1.05 on cell and net delays), so
# the latest register and the spread of an instance match that report. The
# edge is the late rising slew, which the derates do not touch.
#
# A root buffer is a buffer on the net of the instance's clock pin. The
# trunk is the arrival at the input of the earliest one, and the partition
# figures count from there to every register clock pin of the instance
# that the clock reaches, the SRAMs' included. bx_clk has two root buffers,
# the tree builder's root and one of its delay buffers, and every bx_clk
# register is counted from the earlier of the two, whichever one drives it.
# The run fails on a missing input, or on an instance without a root
# buffer or without a register of the clock.

set script insertion_split
source [file join [file dirname [info script]] flat_design.tcl]

proc fail { message } {
  puts "insertion_split: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

set roots [dict create]
puts ""
puts "Root clock buffers, corner $corner, mode $mode"
puts [format "%-10s %-8s %-28s %12s %10s" clock instance buffer "arrival ns" "edge ps"]
puts [string repeat - 72]

foreach clock {core_clk bx_clk} {
  foreach partition $partitions {
    set net [get_nets -quiet $partition/$clock]
    if { $net == "" } {
      fail "no net $partition/$clock"
    }
    set earliest {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if { [get_property $pin is_hierarchical] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { ![string match sg13g2_buf* [get_property $cell ref_name]] } {
        fail "[get_full_name $pin] on the clock pin net of $partition is not a buffer input"
      }
      set arrival [get_property $pin arrival_max_rise]
      if { abs($arrival) > 1e6 } {
        fail "$clock does not reach [get_full_name $pin]"
      }
      set edge [get_property $pin slew_max_rise]
      set name [string range [get_full_name $cell] [string length $partition/] end]
      puts [format "%-10s %-8s %-28s %12.3f %10.0f" $clock $partition $name $arrival [expr { 1000 * $edge }]]
      if { $earliest == "" || $arrival < [lindex $earliest 0] } {
        set earliest [list $arrival $edge]
      }
    }
    if { $earliest == "" } {
      fail "no root buffer of $clock in $partition"
    }
    dict set roots $clock $partition $earliest
  }
}
puts [string repeat - 72]

# ----------------------------------------------------------------------------
# Register arrivals from the root buffer
# ----------------------------------------------------------------------------

puts ""
puts "Insertion split, corner $corner, mode $mode (partition figures from the root buffer input)"
puts [format "%-10s %-8s %9s %6s %9s %8s %9s %9s %9s %9s" \
  clock instance registers srams "trunk ns" "edge ps" earliest mean latest spread]
puts [string repeat - 96]

foreach clock {core_clk bx_clk} {
  set arrivals [dict create]
  set macros   [dict create]
  foreach partition $partitions {
    dict set arrivals $partition {}
    dict set macros $partition 0
  }
  foreach pin [get_pins -of [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) > 1e6 } {
      continue
    }
    set partition [lindex [split [get_full_name $pin] "/"] 0]
    if { ![dict exists $arrivals $partition] } {
      continue
    }
    dict lappend arrivals $partition $arrival
    if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      dict incr macros $partition
    }
  }

  foreach partition $partitions {
    lassign [dict get $roots $clock $partition] trunk edge
    set values [lsort -real [dict get $arrivals $partition]]
    if { [llength $values] == 0 } {
      fail "no $clock register in $partition"
    }
    set values [lmap value $values { expr { $value - $trunk } }]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "%-10s %-8s %9d %6d %9.3f %8.0f %9.3f %9.3f %9.3f %9.3f" \
      $clock $partition [llength $values] [dict get $macros $partition] $trunk [expr { 1000 * $edge }] \
      [lindex $values 0] $mean [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
  }
  puts [string repeat - 96]
}

puts "insertion_split: done at $corner"
exit 0
