# ============================================================================
# floorplan.tcl  Outlines, macro places, pin plans and halos
# ============================================================================

# Outline grid
# Partition widths and places are multiples of 0.432 um, the common step of
# the site (0.054) and the M5 track (0.048), so pins stay on the top's tracks
# in R0 and MY. A partition's core edges lie on multiples of 2.16 um (8 rows,
# 45 M4 tracks), so an SRAM flush with either core edge keeps its pins on M4
# tracks. The top has no SRAM of its own and trims its core to whole rows.
set outline_step_y 0.048
set core_step_y(are_lane)    2.160
set core_step_y(are_combine) 2.160
set core_step_y(are_top)     0.270

# Partition height and core margins (x, y) in um
# The height is chosen with the partitions' widths so that the strip comes
# out near 6:1. Each partition's width stands in its own file, so that a new
# width restages that partition alone.
set partition_height         77.760
set core_margin(are_lane)    {1.080 2.160}
set core_margin(are_combine) {1.080 2.160}
set core_margin(are_top)     {0.540 0.270}

# Utilization targets
# Standard-cell area with taps over the core less macros and their halos, on
# the final layout. The tree's buffers and its hold repair add about 3.5
# points after placement (lane 48.8% placed and 51.9% final), so a placed
# partition lies at most at its target and at most 5 points under it.
set target_utilization(are_lane)    0.52
set target_utilization(are_combine) 0.54
set utilization_tolerance           0.02
set placement_growth                0.05

# Macro halos (x, y) in um
set macro_halo(are_lane)    {1.512 1.080}
set macro_halo(are_combine) {1.512 1.080}
set macro_halo(are_top)     {1.080 0.540}

# Partition pins
# Each group: edge, first and last position along the edge from the west
# corner in um, then the ports as {name} or {name low high} for bus bits.
set pin_layer_partition M5
set pin_pitch_tracks    3

# Partition widths, pin plans, SRAM places and the top's outline
# Each level's own file is an input of that level's stages alone.
foreach part {lane combine top} {
  source [file join [file dirname [info script]] floorplan_$part.tcl]
}
