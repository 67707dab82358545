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

# Die size and core margins (x, y) in um
# Partition widths hold the placed cell area at the utilization targets
# below, less an allowance for the clock tree and SRAM hold buffers. The
# height is chosen with the widths so that the strip comes out near 6:1.
set die_size(are_lane)       {105.408 77.760}
set core_margin(are_lane)    {1.080   2.160}
set die_size(are_combine)    {90.288  77.760}
set core_margin(are_combine) {1.080   2.160}
set core_margin(are_top)     {0.540   0.270}

# Utilization targets
# Standard-cell area with taps over the core less macros and their halos
set target_utilization(are_lane)    0.52
set target_utilization(are_combine) 0.54
set utilization_tolerance           0.02

# Macro halos (x, y) in um
set macro_halo(are_lane)    {1.512 1.080}
set macro_halo(are_combine) {1.512 1.080}
set macro_halo(are_top)     {1.080 0.540}

# Lane SRAM slots
# Taken by the SRAM instances in name order: inputs N0, N1, S0, S1. Pin edges
# face inward: the west column mirrored, the east column as drawn.
set sram_slots(are_lane) {
  {west north MY}
  {east north R0}
  {west south MY}
  {east south R0}
}

# Combine SRAM slots: one central column, low word north, high word south
set sram_slots(are_combine) {
  {center north R0}
  {center south R0}
}

# Partition pins
# Each group: edge, first and last position along the edge from the west
# corner in um, then the ports as {name} or {name low high} for bus bits.
set pin_layer_partition M5
set pin_pitch_tracks    3

set lane_width [lindex $die_size(are_lane) 0]
set pin_groups(are_lane) [subst {
  {north 12.0 31.0 {in_valid 0 0} {in_flit 0 63} {in_credit 0 0}
    {event_accept 0 0} {event_window 0 0} {event_full 0 0} {event_order 0 0}}
  {north 34.0 53.0 {in_valid 1 1} {in_flit 64 127} {in_credit 1 1}
    {event_accept 1 1} {event_window 1 1} {event_full 1 1} {event_order 1 1}}
  {north 56.0 59.0 {round_start} {round_enable 0 3}}
  {north [expr {$lane_width - 29.5}] [expr {$lane_width - 11.5}]
    {out_valid} {out_index 0 31} {out_value 0 31} {out_credit}}
  {south 12.0 31.0 {in_valid 2 2} {in_flit 128 191} {in_credit 2 2}
    {event_accept 2 2} {event_window 2 2} {event_full 2 2} {event_order 2 2}}
  {south 34.0 53.0 {in_valid 3 3} {in_flit 192 255} {in_credit 3 3}
    {event_accept 3 3} {event_window 3 3} {event_full 3 3} {event_order 3 3}}
  {south 56.0 58.0 {core_clk} {core_rst_n}}
  {south 60.0 63.0 {scan_en} {scan_in 0 3} {scan_out 0 3}}
}]

# Lane inputs run west to east as lane 1, 0, then 3, 2, each beside the
# neighbour whose output corner faces it. The south groups keep clear of the
# SRAM column in the middle.
set combine_width [lindex $die_size(are_combine) 0]
set combine_middle [expr {$combine_width / 2.0}]
set pin_groups(are_combine) [subst {
  {north  2.0 12.0 {lane_valid 1 1} {lane_index 32 63} {lane_value 32 63} {lane_credit 1 1}}
  {north 13.0 23.0 {lane_valid 0 0} {lane_index 0 31} {lane_value 0 31} {lane_credit 0 0}}
  {north [expr {$combine_middle - 19.0}] [expr {$combine_middle + 19.0}]
    {flit_valid 0 3} {flit_body 0 111} {flit_credit 0 3}}
  {north [expr {$combine_width - 23.0}] [expr {$combine_width - 13.0}]
    {lane_valid 3 3} {lane_index 96 127} {lane_value 96 127} {lane_credit 3 3}}
  {north [expr {$combine_width - 12.0}] [expr {$combine_width - 2.0}]
    {lane_valid 2 2} {lane_index 64 95} {lane_value 64 95} {lane_credit 2 2}}
  {south [expr {$combine_middle - 13.0}] [expr {$combine_middle - 8.0}]
    {round_start} {round_enable 0 3} {round_done} {port_enable 0 3}}
  {south [expr {$combine_middle + 8.0}] [expr {$combine_middle + 10.0}] {core_clk} {core_rst_n}}
  {south [expr {$combine_middle + 12.0}] [expr {$combine_middle + 16.0}]
    {scan_en} {scan_in 0 3} {scan_out 0 3}}
}]

# Top partitions
# West to east in one row at mid-height, 2.16 um apart, after a west region
# for the register port and stream table. The lanes east of the combine are
# mirrored so that every lane output faces it. The strip is the row's height
# plus a 6.48 um channel above and below, 24 rows each.
set west_region_width 20.304
set east_region_width 10.800
set partition_gap     2.160
set channel_height    6.480
set partition_row {
  {u_lane0   are_lane    R0}
  {u_lane1   are_lane    R0}
  {u_combine are_combine R0}
  {u_lane2   are_lane    MY}
  {u_lane3   are_lane    MY}
}
set top_width [expr {$west_region_width + $east_region_width + 4 * $partition_gap}]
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
set stream_pin_pitch      0.192
set mcast_pin_pitch       0.192
set pin_layer_top_vertical   M5
set pin_layer_top_horizontal M4
set register_pin_span     {46.0 84.0}
set scan_pin_span         {4.0 40.0}

# Port register boxes
# Multicast output and credit registers stand in the channel beside the
# combine, on the side that faces their pins, so that the ECO can move a pin
# up to about 400 um without moving a register. Stream registers stand in
# the channel over the lane pins that they feed.
set mcast_box_width   20.0
set mcast_box(0)      {north west}
set mcast_box(1)      {north east}
set mcast_box(2)      {south west}
set mcast_box(3)      {south east}
set stream_box_margin 2.0

# ECO reserve
# The east band stays free of cells, and M6 and M7 across it are kept from
# signal routing. An M6 corridor at mid-height joins it from the combine for
# the 260 nets of the two moved multicast ports. West of the mcast1 pins,
# mcast1's own 130 nets take the tracks of their base wires, which the ECO
# removes, so the corridor holds 130 tracks there and 260 east of them. With
# about 55 free M6 tracks in each 4.32 um strap pitch, three pitches give
# 165 tracks and six give 330.
set eco_band_width       10.0
set eco_band_layers      {M6 M7}
set eco_corridor_layer   M6
set eco_corridor_west    12.960
set eco_corridor_east    25.920
