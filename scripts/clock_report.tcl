# ============================================================================
# clock_report.tcl : flat insertion and skew over both levels
# ============================================================================

# Run from the checkout root, one corner per session:
#   CORNER=slow sta -no_splash -exit scripts/clock_report.tcl

set script clock_report
source [file join [file dirname [info script]] flat_design.tcl]

# Limits of the specification
set skew_limit      0.6
set insertion_limit 5.1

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
