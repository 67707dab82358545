# ============================================================================
# floorplan_top.tcl  Top outline, pin plan and reserves
# ============================================================================

# Top partitions
# West to east in one row at mid-height, after a west region for the
# register port and stream table. The lanes east of the combine are mirrored
# so that every lane output faces it. The lanes stand 2.16 um apart, and the
# combine has an 18.576 um gap on each side that holds the multicast ports'
# FIFOs and output registers. On the fifth pass they stood in the channels
# over the combine at up to 75% cell density, where the route failed. Gaps
# of 12.96 um held them at up to 88% and left 2,261 markers in the gaps
# after the ECO's route; at 18.576 um the same build left 370 in all. The strip is the row's height
# plus a 9.72 um channel above and below, 36 rows each.
set west_region_width 20.304
set east_region_width 10.800
set partition_gaps    {2.160 18.576 18.576 2.160}
set channel_height    9.720
set partition_row {
  {u_lane0   are_lane    R0}
  {u_lane1   are_lane    R0}
  {u_combine are_combine R0}
  {u_lane2   are_lane    MY}
  {u_lane3   are_lane    MY}
}
set top_width [expr {$west_region_width + $east_region_width}]
foreach gap $partition_gaps {
  set top_width [expr {$top_width + $gap}]
}
foreach entry $partition_row {
  set top_width [expr {$top_width + [lindex $die_size([lindex $entry 1]) 0]}]
}
set top_height [expr {[lindex $die_size(are_lane) 1] + 2 * $channel_height}]
set die_size(are_top) [list [format %.3f $top_width] [format %.3f $top_height]]

# Top pins
# Streams take one 65 um tile slot each, the eight slots centred on the die,
# 00 to 07 on the north edge and 08 to 15 on the south. Multicast ports are
# centred on slot borders 1/2 and 5/6.
set tile_slot_width       65.0
set mcast_centre(0)       {north 130.0}
set mcast_centre(1)       {north 390.0}
set mcast_centre(2)       {south 130.0}
set mcast_centre(3)       {south 390.0}
set stream_pin_pitch      0.288
set mcast_pin_pitch       0.288
set pin_layer_top_vertical   M5
set pin_layer_top_horizontal M4
set register_pin_span     {46.0 84.0}
set scan_pin_span         {4.0 40.0}

# Multicast ports
# Each port stands in one half of a combine side gap, given as its gap, its
# half and the direction in which its rows follow one another. Ports 0 and 1,
# which the ECO moves to the east edge, stand east of the combine, port 0 in
# the north half and port 1 in the south half, as the ECO sets mcast0's pins
# north of mcast1's; the rows of both run from south to north in the order of
# those pins. West of the combine, port 0 would stand at least 339 um from
# the east edge, about 393 ps on a buffered route against about 390 ps left
# by the ECO's budget. Ports 2 and 3, whose pins stay on the south edge, take
# the west gap: port 3, whose pins lie about 170 um east of it, its south
# half, port 2 its north half, each from the strip's middle outwards.
set mcast_box(0)      {east north north}
set mcast_box(1)      {east south north}
set mcast_box(2)      {west north north}
set mcast_box(3)      {west south south}

# Stream registers stand in the channel over the lane pins that they feed.
set stream_box_margin 6.0

# West region
# Instances held west of the partition row, by name: the register port, the
# register block with the stream table, and the reset synchronizers.
set west_region_instances {u_register_port.* u_register_block.* u_reset_control.u_*}
# Ports on the west edge whose nets count as the region's own when the
# placement gathers the logic between those registers
set west_region_ports {reg_*}

# ECO reserve
# The east band stays free of cells, and M6 and M7 across it are kept from
# signal routing. An M6 corridor at mid-height joins it from the combine's
# east edge for the 260 nets of the two moved multicast ports, whose
# registers both stand in the combine's east gap. With about 55 free M6
# tracks in each 4.32 um strap pitch, six pitches give 330 tracks.
set eco_band_width       10.0
set eco_band_layers      {M6 M7}
set eco_corridor_layer   M6
set eco_corridor_height  25.920

# Band along each partition's north and south edge kept free of the grid's
# M5 straps, so that the partitions' M5 pins can leave on M5. It stays
# within the partitions' 0.54 um halo, so that the straps still reach the
# rail at the channel's first row edge: at 1.2 um the straps missed the
# rails of the two rows beside each partition, which were fed only from the
# channel's ends, and the sign-off read 31.4% of static drop on VDD and
# 28.3% on VSS (ninth pass) against 6.08% and 4.22% before.
set pin_edge_clearance_um 0.42

# Stream registers keep this clearance from the channels' M5 strap pairs
set strap_clearance_um 0.1
