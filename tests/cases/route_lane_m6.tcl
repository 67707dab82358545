# ============================================================================
# route_lane_m6.tcl  Routing settings with the lane allowed onto M6
# ============================================================================

set max_routing_layer(are_lane)    M6
set max_routing_layer(are_combine) M5
set max_routing_layer(are_top)     M7
set min_routing_layer              M2
set clock_routing_layer_min        M4
