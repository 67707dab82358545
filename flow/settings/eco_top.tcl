# ============================================================================
# eco_top.tcl  Settings of the top's ECO revision
# ============================================================================

# Moved multicast pins
# mcast0 and mcast1 leave the north edge for the east edge as horizontal M4
# pins, mcast0 north of the strip's centre line and mcast1 south of it, 1 um
# apart. Each entry gives the edge, the run's centre from the south die edge,
# the pitch and the layer. The pitch is set here, apart from the base pin
# plan, because both runs of 130 pins must fit on the east edge.
set moved_mcast_pitch  0.288
set moved_mcast_layer  M4
set moved_mcast_gap    1.0
set moved_mcast_middle [expr {[lindex $die_size(are_top) 1] / 2.0}]
set moved_mcast_offset [expr {(129 * $moved_mcast_pitch + $moved_mcast_gap) / 2.0}]

set moved_mcast_pins(0) [list east [expr {$moved_mcast_middle + $moved_mcast_offset}] \
                           $moved_mcast_pitch $moved_mcast_layer]
set moved_mcast_pins(1) [list east [expr {$moved_mcast_middle - $moved_mcast_offset}] \
                           $moved_mcast_pitch $moved_mcast_layer]

# Repeaters
# Each moved net gets a buffer at the end of its register's gap, a station
# in every further gap with rows that lies more than the station spacing
# from the buffer before it, and a buffer in the east band, all in one cell
# row of its own. Between the combine's east gap and the band there
# are no rows, so the last stage runs about 225 um on M6 over u_lane2 and
# u_lane3.
set eco_station_buffer     BUFx12f_ASAP7_75t_L
set eco_output_buffer      BUFx4_ASAP7_75t_L
set eco_input_buffer       BUFx12f_ASAP7_75t_L
set eco_station_spacing_um 60.0
# Narrower buffers, widest first, for a row whose free places are too short
set eco_fallback_buffers   {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                            BUFx4_ASAP7_75t_L}

# Each buffer stands this far inside its gap's rows. A stage's M6 wire keeps
# the clearance from the strap pairs (the minimum spacing and half the
# wire's width), and a row serves a stage when its largest part off the
# pairs holds the free height (two M6 tracks).
set eco_station_inset_um   2.0
set eco_strap_clearance_um 0.048
set eco_stage_free_um      0.128

# Global route of the changed nets
# Each step's changed nets are routed incrementally with the timing-critical
# tenth of them on the least resistive layers. Without it, about one stage
# in six between gaps ran through a channel on M2 to M4, and the moved
# outputs missed by up to 174 ps at SS on the global route of the tenth
# pass's top; with it every such stage ran on M6 and they met.
set eco_global_route_options {-resistance_aware -critical_nets_percentage 10}

# Register moves
# A moved port's register, with the cells between it and its driver buffer,
# moves east within the box of its clock leaf's sinks when its path misses
# the setup margin on the global route.
set eco_register_margin_ps 10.0

# Sizing
# Only the ECO's own buffers and the cells that drive the moved nets are
# resized; every other cell is held as it stands.
set eco_setup_margin_ps 10.0

# Hold
# The credit inputs lose the base's hold chains, which the long route from
# the east edge replaces. An ECO endpoint that misses this margin at SS or
# FF on the global route gets delay cells at its pin; the margin keeps the
# 6 ps that flat timing reads worse and the estimate's error before routing.
set eco_hold_margin_ps    15.0
set eco_hold_buffer       HB3xp67_ASAP7_75t_R
set eco_hold_step_ps(SS)  52.0
set eco_hold_step_ps(FF)  27.0
set eco_hold_rounds       3

# Detailed route
# The router stops after these iterations. A net whose pins it cannot reach
# (DRT-1231) loses its wires and the route runs again, at most this often.
set eco_droute_end_iteration 8
set eco_droute_retries       2
