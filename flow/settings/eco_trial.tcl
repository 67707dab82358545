# ============================================================================
# eco_trial.tcl  East multicast pins of the next stepping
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
