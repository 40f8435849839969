# ============================================================================
# route_layers.tcl : superlayer routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SRAMs block Metal2 and Metal4, so every net between the bands passes
# the SRAM rows in the 60 um channel or the core margins. About 250 nets
# cross each row there, which leaves no room for spare capacity on the
# vertical layers (0.2 gave 1,100 overflows and 0.05 two, at the mouth of
# the channel under the south row).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# ----------------------------------------------------------------------------
# Clock rule off across the SRAM rows
# ----------------------------------------------------------------------------

# A clock net with double width and spacing takes three channel tracks, and
# the router then drops the rule one net at a time, each after 30 rounds.
# The rule is taken off every clock net with pins on both sides of a row.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set rows [lsort -unique $rows]

set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  set low  ""
  set high ""
  foreach iterm [$net getITerms] {
    set y [[[$iterm getInst] getBBox] yMin]
    if { $low == "" || $y < $low } {
      set low $y
    }
    if { $high == "" || $y > $high } {
      set high $y
    }
  }
  foreach row $rows {
    lassign $row bottom top
    if { $low != "" && $low < $bottom && $high > $top } {
      $net setNonDefaultRule NULL
      incr cleared
      break
    }
  }
}
puts "route_layers: clock rule taken off $cleared nets that cross an SRAM row"
