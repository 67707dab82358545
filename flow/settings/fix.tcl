# ============================================================================
# fix.tcl  Margins of the last fixes on the routed top
# ============================================================================

# Setup
# Cells on a path under this slack at SS take the SLVT flavour of their
# own footprint, which needs no new placement or route.
set fix_setup_margin_ps   8.0
set fix_setup_rounds      4

# Hold
# Input ports keep more margin than register paths because the sign-off
# times them against the register nearest the flat mean clock arrival. On
# the clean run of the east-gap base, the worst stream input read +0.6 ps
# in the flow and -10.2 ps in the sign-off at FF.
set fix_hold_margin_ps      10.0
set fix_port_hold_margin_ps 20.0
set fix_hold_rounds         3

# Slew
# Data pins keep this much below the library's limit of 320 ps, and clock
# pins below the sign-off's 60 ps at TT, which read 2.3 ps above the flow's
# figure on the register block's gate of the clean run.
set fix_data_slew_limit_ps  305.0
set fix_clock_slew_limit_ps 55.0

# The router's iterations in the fix stage
set fix_droute_end_iteration 10
