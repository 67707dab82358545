# ============================================================================
# pdn.tcl  Power grid settings by level
# ============================================================================

# Supply nets
set power_net  VDD
set ground_net VSS

# Partition grid: M1/M2 rails, M5 straps and pins
set rail_width          0.018
set rail_pitch          0.540
set m5_strap_width      0.120
set m5_strap_spacing    0.072
set m5_strap_pitch      5.400
set m5_strap_offset     1.500

# Top grid: M6 and M7 straps over the strip
# M7 takes four times the straps of the first grid, which read 9.7% of
# static drop from point bumps at placement, and keeps half its tracks for
# signals, of which the top uses about 7%. M6 is the only horizontal signal
# layer over the partitions, so it keeps its pitch, with a pair centred on
# the partitions' mid-height.
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      4.320
set m6_strap_offset     0.594
set m7_strap_width      0.544
set m7_strap_spacing    0.192
set m7_strap_pitch      2.700
set m7_strap_offset     2.000

# pdngen's default V6 array breaks the deck's cut spacing.
set v6_cut_pitch        {0.078 0.078}
