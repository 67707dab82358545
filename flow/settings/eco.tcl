# ============================================================================
# eco.tcl  Repair margins of the routed top's ECO
# ============================================================================

# Margins
# Hold keeps the 6 ps that flat timing reads worse inside a partition and
# 4 ps for the estimate of each new net. On the eighth pass, every endpoint
# met hold by 10 ps at SS and FF on the ECO's reading of the routed top,
# and the sign-off then read -5.4 ps at FF on 23 stream inputs that had no
# chain, timed against the register nearest the mean clock arrival. The
# stream input registers keep the 15.4 ps between the two readings and
# 4.6 ps more. A margin of 20 ps at every endpoint took 5,540 chain buffers
# on the first routed placement with staggered stream registers, against
# 1,556 on the eighth pass.
set eco_setup_margin_ps 5
set eco_hold_margin_ps  10
set eco_stream_hold_margin_ps 20
set eco_buffer_percent  20

# A clock leaf later than this after the median of all leaves loses delay
# buffers of its own chain
set eco_clock_tolerance_ps 15.0

# Repeater spacing on long top nets
set eco_max_wire_um 80

# Slew margin of the long-wire repair, in percent of the limit
set eco_slew_margin_pct 15

# Fanout limit of the long-wire repair, for the ECO's repair only
set eco_max_fanout 24

# Hold chains: the delay one buffer adds at each corner, as first assumed,
# and at SS against setup
set eco_hold_buffer        HB3xp67_ASAP7_75t_R
set eco_hold_step_ps(SS)   52.0
set eco_hold_step_ps(FF)   27.0
set eco_setup_step_ps      55.0
set eco_hold_rounds        4

# The router routes every net again and stops after these iterations. On the
# fourth pass the last four of eleven iterations took 80 minutes and cut the
# markers from 2,428 to 1,853.
set eco_droute_end_iteration 6
