# ============================================================================
# grt_top.tcl  Top global and detailed route settings
# ============================================================================

# Global route capacity
# M5 to M7 carry no cell pins in the top, so they keep every track.
set route_adjustment(are_top) {M2 0.3 M3 0.15 M4 0.1 M5-M7 0.0}

# Overflow in the first pass
# The top's channels overflow whatever the router does, so its global route
# stops after ten passes and goes on with the overflow. Under congestion the
# router also drops the clock wires' wide rules one net at a time, with
# thirty more passes each, so the top's clock nets route on default rules.
set congestion_iterations 10
set global_route_options  {-allow_congestion}
set clock_ndr             0

# Hold repair on the overflowing global route ran single-threaded for over
# 40 minutes without finishing its first pass over 1,237 endpoints, so the
# first pass leaves hold to the sign-off report and a later ECO.
set grt_hold_repair 0

# Detailed route
# The first pass routes the top with its known global-route overflow, so
# the router stops after its first iteration and the remaining markers are
# reported rather than chased. That iteration left 29,933 markers, and the
# next took 25 minutes at eight threads.
set droute_end_iteration 1
