# ============================================================================
# flat_timing.tcl : setup and hold across both levels
# ============================================================================

# Run from the checkout root, one mode and corner per session:
#   MODE=func CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl

set script flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------

set failed 0
puts ""
puts "Flat timing, mode $mode, corner $corner"
puts [format "%-10s %-6s %9s %11s %10s" clock check wns tns violators]
puts [string repeat - 50]

foreach clock {core_clk bx_clk} {
  foreach check {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $check -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts [format "%-10s %-6s %9s" $clock $name "no paths"]
      set failed 1
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set violators 0
    foreach path $paths {
      set slack [get_property $path slack]
      if { $slack < 0.0 } {
        set total [expr { $total + $slack }]
        incr violators
      }
    }
    if { $worst < 0.0 } {
      set failed 1
    }
    puts [format "%-10s %-6s %9.3f %11.3f %10d" $clock $name $worst $total $violators]
  }
}

# Recovery and removal of the asynchronous resets form groups of their own
foreach check {max min} name {setup hold} {
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if { $path == "" } {
    continue
  }
  set worst [get_property $path slack]
  if { $worst < 0.0 } {
    set failed 1
  }
  puts [format "%-10s %-6s %9.3f" all $name $worst]
}
puts [string repeat - 50]

if { $failed } {
  report_checks -path_delay min_max -group_path_count 3 -format end
  puts "flat_timing: FAIL in $mode at $corner"
  exit 1
}
puts "flat_timing: PASS in $mode at $corner"
exit 0
