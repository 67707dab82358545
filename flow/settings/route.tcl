# ============================================================================
# route.tcl  Routing layer limits by level
# ============================================================================

# Partitions route to M5 and leave M6 and M7 to the top.
set max_routing_layer(are_lane)    M5
set max_routing_layer(are_combine) M5
set max_routing_layer(are_top)     M7
set min_routing_layer              M2
set clock_routing_layer_min        M4

# Wire estimates before routing
# A top net longer than a channel runs over the partitions, where only M6
# and M7 are free, so the top's signal wires are estimated with their RC
# instead of the kit's lower-layer average.
set signal_wire_layers(are_top) {M6 M7}
