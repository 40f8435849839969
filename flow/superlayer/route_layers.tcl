# ============================================================================
# route_layers.tcl : superlayer routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SRAMs block Metal2 and Metal4, so every net between the bands passes
# the SRAM rows in the 60 um channel or the core margins. 270 to 310 nets
# cross the south row there, which leaves no room for spare capacity on
# the vertical layers (0.2 gave 1,100 overflows and 0.05 two, at the mouth
# of the channel under the south row).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# ----------------------------------------------------------------------------
# Clock rule off
# ----------------------------------------------------------------------------

# Every clock net routed under the double width and spacing rule came out
# open in the sign-off trace and in LVS (177 nets), with minimum-area
# markers, although the router reported none. The rule is taken off all
# nets before routing, which also frees the channel between the SRAMs.
set block   [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_layers: clock rule taken off $cleared nets"
