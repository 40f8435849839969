# ============================================================================
# timing_model.tcl : Liberty view of one level at one corner
# ============================================================================

set level    $::env(VIEW_LEVEL)
set corner   $::env(VIEW_CORNER)
set results  $::env(RESULTS_DIR)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# One corner per session
# ----------------------------------------------------------------------------

# With several corners loaded, write_timing_model gives every view the slow
# delays
set libraries {
  slow { sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C }
  typ  { sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C }
  fast { sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C }
}
lassign [dict get $libraries $corner] cell_library sram_library
read_liberty $platform/lib/$cell_library.lib
read_liberty ${sram}_$sram_library.lib
if { $level == "concentrator" } {
  read_liberty $views/../superlayer/superlayer_$corner.lib
}

read_db   $results/6_final.odb
read_spef $views/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, so the
# view is written from a copy of the functional constraints without
# set_driving_cell
set source_file [open $::env(FLOW_ROOT)/constraints/$level/func.sdc]
set copy_name   $views/work/${level}_${corner}_model.sdc
set copy_file   [open $copy_name w]
foreach line [split [read $source_file] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $copy_file $line
  }
}
close $source_file
close $copy_file

set ::clock_tree_built 1
read_sdc $copy_name
set_propagated_clock [all_clocks]

# The chip's clock source supplies the source latency
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

set model_name $views/work/${level}_${corner}_model.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model_name

# ----------------------------------------------------------------------------
# Clock tree arcs
# ----------------------------------------------------------------------------

# write_timing_model chooses each clock's earliest and latest sink by the
# latency that includes a hard macro's own tree (its Liberty clock tree
# path), but writes only the arrival at that sink's pin. On the top of route
# 12 with the partition of route 8 at the fast corner, core_clk came out at
# 1.585 ns minimum and 1.085 ns maximum (rise) against 1.585 and 1.922 ns
# through u_sl1's tree. The arcs are therefore rewritten from the latency
# report with the internal tree included and the derates removed, since the
# view is written without them.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set latency_report [sta::redirect_string_end]

# Latency lines of each clock and edge
set number {-?[0-9]+\.[0-9]+}
set latency [dict create]
set clock ""
set edge ""
foreach line [split $latency_report "\n"] {
  if { [regexp {^Clock (\S+)$} $line -> clock] } {
    set edge ""
  } elseif { [regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge] } {
    if { $source_edge != $sink_edge } {
      error "clock $clock has an inverted tree ($line), which the arcs cannot hold"
    }
    set edge $source_edge
  } elseif { [regexp "^\\s*($number)\\s+($number)\\s+latency\$" $line -> early late] } {
    if { $clock == "" || $edge == "" } {
      error "latency line outside a clock and edge: $line"
    }
    dict set latency $clock $edge min $early
    dict set latency $clock $edge max $late
  }
}

# Rewrite the figures that differ by more than the written rounding
set model_file [open $model_name]
set text [read $model_file]
close $model_file

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if { [llength $sources] == 0 } {
    continue
  }
  foreach source $sources {
    set pin_name [get_name $source]
    set start [string first "pin(\"$pin_name\") \{" $text]
    if { $start < 0 } {
      error "no pin $pin_name of clock $clock_name in $model_name"
    }

    # End of the pin group by its braces
    set depth 0
    set end -1
    for { set index [string first "\{" $text $start] } { $index < [string length $text] } { incr index } {
      set character [string index $text $index]
      if { $character == "\{" } {
        incr depth
      } elseif { $character == "\}" } {
        incr depth -1
        if { $depth == 0 } {
          set end $index
          break
        }
      }
    }
    if { $end < 0 } {
      error "pin $pin_name in $model_name is not closed"
    }
    set body [string range $text $start $end]

    set arc {timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"\);}
    set found [regexp -all -inline -indices $arc $body]
    set edits {}
    set kinds {}
    foreach {whole kind rise fall} $found {
      set kind [string range $body {*}$kind]
      lappend kinds $kind
      foreach edge {rise fall} range [list $rise $fall] {
        set written [string range $body {*}$range]
        if { ![dict exists $latency $clock_name $edge $kind] } {
          error "no $kind $edge latency of $clock_name in the latency report"
        }
        set figure [dict get $latency $clock_name $edge $kind]
        if { ![regexp "^$number\$" $written] || ![regexp "^$number\$" $figure] } {
          error "$pin_name $kind $edge: figure '$written' or '$figure' is not a number"
        }
        set action kept
        if { abs($written - $figure) > 0.6e-5 } {
          lappend edits [list {*}$range [format %.5f $figure]]
          set action rewritten
        }
        puts "clock tree $pin_name ${kind}_clock_tree_path $edge: written $written, latency $figure, $action"
      }
    }
    if { [lsort $kinds] != {max min} } {
      error "pin $pin_name in $model_name has clock tree arcs '$kinds', not one min and one max"
    }

    # Last edit first keeps the earlier offsets valid
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
      lassign $edit first last value
      set body [string replace $body $first $last $value]
    }
    set text [string replace $text $start $end $body]
  }
}

# The view is written only once every arc has been read, so a failed
# session writes no view
set view_name $views/${level}_$corner.lib
set view_file [open $view_name.part w]
puts -nonewline $view_file $text
close $view_file
file rename -force $view_name.part $view_name
