# ============================================================================
# grt_top.tcl  Top global and detailed route settings
# ============================================================================

# Global route capacity
# M5 to M7 carry no cell pins in the top, so they keep every track.
set route_adjustment(are_top) {M2 0.3 M3 0.15 M4 0.1 M5-M7 0.0}

# Detailed route
# The first pass routes the top with its known global-route overflow, so
# the router stops after a bounded number of iterations and the remaining
# markers are reported rather than chased.
set droute_end_iteration 12
