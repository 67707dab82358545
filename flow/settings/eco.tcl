# ============================================================================
# eco.tcl  Repair margins of the routed top's ECO
# ============================================================================

# Margins
# Hold keeps the 6 ps that flat timing reads worse inside a partition and
# 4 ps for the estimate of each new net.
set eco_setup_margin_ps 5
set eco_hold_margin_ps  10
set eco_buffer_percent  20

# The router starts from the routed wiring and stops after these iterations
set eco_droute_end_iteration 10
