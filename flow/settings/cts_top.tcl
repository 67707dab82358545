# ============================================================================
# cts_top.tcl  Top trunk balance settings
# ============================================================================

# Clock wire estimate
# The third pass's routed clock nets ran 20% on M2, 30% on M3 and 25% on M4,
# about 29 ohm/um and 0.17 fF/um on average, against the 19 ohm/um of M5
# that the partitions' trees assume. Their sinks arrived 37 ps later than the
# tree stage had estimated, and the north channel's 70 ps later.
set top_clock_wire_rc(resistance)  0.029
set top_clock_wire_rc(capacitance) 0.170

# Longest clock net behind one buffer
set top_clock_max_wire_um 60.0

# Spine step: the distance between the register taps' columns
set top_tap_step_um 60.0

# Delay of one BUFx2 delay buffer of a legalized chain at SS, with its
# wire: the fourth pass's chains took 23 to 29 ps a buffer on the global
# route, against the 16 ps that an unlegalized chain reads
set delay_step_ps 24.0

# Hold repair after the tree
# The top's scan chains run between register groups that the trunk and the
# tree clock apart, and the first hold repair stopped at 20% more buffers.
# With the register block in the west region, the repair added about 6,000
# buffers: 3,800 on the stream inputs, whose hold against the reference
# register carries the OCV of the whole insertion, and 1,600 on the scan
# inputs of the multicast FIFOs. The global route's overflow around the
# combine then rose to 6,783 from about 1,000 at placement, so this pass
# routes the top without them and leaves its hold to an ECO on the routed
# database.
set top_hold_repair     0
set hold_buffer_percent 60

# Leaf balance of the top's own registers: rounds of whole delay buffers
# ahead of the leaf buffers and gates that arrive more than the balance
# tolerance before the target quantile of all leaves
set leaf_balance_rounds   6
set leaf_balance_quantile 0.9

# The stream input registers lead the target for their hold. A 40 ps lead
# put 128 of them 51.1 ps ahead of the mean once routed, over the 46.9 ps
# port skew limit.
set leaf_lead_ps        30.0
set leaf_lead_registers {lane_in_flit* stream*.u_port.lane_valid*}

# Clock gates
# Every top gate drives at most this many registers within this diameter,
# on this cell, and the tree reaches the gates in clusters of its own size.
# On the eighth pass, a stream counter gate of the register block drove 32
# registers spread over 10.7 x 15.4 um, with 75.9 ps of clock slew at TT
# against 60 ps; the gates of the stream register columns, 32 registers
# over about 9 um, kept within the limit.
set clock_gate_master       ICGx4_ASAP7_75t_L
set clock_gate_sinks        32
set clock_gate_diameter_um  12.0
set clock_gate_cluster_size 8
