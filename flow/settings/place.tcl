# ============================================================================
# place.tcl  Placement and repair settings by level
# ============================================================================

# Global placement
# The top's cells live in thin channels around fixed partitions, where the
# placer diverged (GPL-0305) at a density of 0.50.
set place_density(are_lane)    0.62
set place_density(are_combine) 0.64
set place_density(are_top)     0.70
set place_pad_left             1
set place_pad_right            1

# Repair after placement
# Wires longer than this are buffered whatever their slew: a partition's
# abstract pins carry no slew limit, so a 500 um scan wire along the top
# went unbuffered.
set max_wire_length_um     100
set max_buffer_percent     20

# Setup margin of repair
# A partition's port registers may arrive up to 30 ps from the mean clock
# once the tree is built, and its port paths are timed from that mean. The
# top keeps 15 ps for the legalization that follows repair.
set setup_margin_ps(are_lane)    30
set setup_margin_ps(are_combine) 30
set setup_margin_ps(are_top)     15

# Port path target of the top
# The base layout holds every stream and multicast port path under 250 ps
# at SS, so that the ECO budgets hold on every port that does not move.
# Repair works to it with port delays of the period less 28 ps of
# uncertainty and the target, set in its own session; the SDC keeps the
# specification's budgets.
set port_path_delay_ps(are_top) [expr {937.5 - 28.0 - 250.0}]
set port_path_ports(are_top) {stream*_valid stream*_flit[*] stream*_credit
  mcast*_valid mcast*_flit[*] mcast*_credit}

# Utilization limit of repair
# Repair stops adding cells at this share of the core. The top's share
# counts its partitions, which fill most of its core.
set max_utilization(are_lane)    0.80
set max_utilization(are_combine) 0.80
set max_utilization(are_top)     1.00
