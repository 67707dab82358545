# ============================================================================
# grt_top.tcl  Top global and detailed route settings
# ============================================================================

# Global route capacity
# M5 to M7 carry no cell pins in the top, so they keep every track.
set route_adjustment(are_top) {M2 0.3 M3 0.15 M4 0.1 M5-M7 0.0}

# Overflow
# The top's channels still overflow after the router's passes, so its global
# route stops after ten passes and goes on with the overflow. Under
# congestion the router also drops the clock wires' wide rules one net at a
# time, with thirty more passes each, so the top's clock nets route on
# default rules.
set congestion_iterations 10
set global_route_options  {-allow_congestion}
set clock_ndr             0

# Hold repair on the overflowing global route ran single-threaded for over
# 40 minutes without finishing its first pass over 1,237 endpoints, so the
# top's hold is repaired after the tree, and what remains is reported.
set grt_hold_repair 0

# Clock balance on the global route: two passes over the top's leaves, then
# one over the partitions against the top
set grt_clock_balance        1
set grt_clock_balance_passes {leaves leaves sides}

# Detailed route
# The timing ECO on the routed top removes every signal wire and routes the
# whole top again, so this route only gives the ECO its extraction and stops
# after its first iteration, which connects every net (22 minutes of the
# fourth pass's 60 for four iterations).
set droute_end_iteration 0
