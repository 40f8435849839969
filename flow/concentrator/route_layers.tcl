# ============================================================================
# route_layers.tcl : concentrator routing layers and capacity
# ============================================================================

# Clock nets run vertically on Metal4 and horizontally on Metal5 alone, so
# that the trunk branches of one level of the H-tree get the same wire and
# the tree step's Metal5 estimate holds
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Metal2 carries the pin access of every cell and is held back most. The
# partitions block Metal1 to Metal5, so every horizontal net of the top runs
# in the south strip, and Metal3 and Metal5 are held back less than on a
# plain block.
set_global_routing_layer_adjustment Metal2           0.50
set_global_routing_layer_adjustment Metal3           0.20
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
