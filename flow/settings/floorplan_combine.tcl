# ============================================================================
# floorplan_combine.tcl  Combine outline, SRAM column and pin plan
# ============================================================================

# Combine outline
# The width holds the routed cell and tap area at the utilization target,
# beside the SRAMs and their halos, rounded up to the outline step.
set die_size(are_combine) [list 91.584 $partition_height]

# Combine SRAM slots
# One column against the east edge, low word north, high word south, pins
# facing west. A central column split the tree's logic in two, and global
# routing overflowed along it, since the SRAMs block M1 to M4 and only the
# gap between them crossed it.
set sram_slots(are_combine) {
  {east north R0}
  {east south R0}
}

# Lane inputs run west to east as lane 1, 0, then 3, 2, each beside the
# neighbour whose output corner faces it, and clear of the SRAM column on
# the east edge. The south groups sit in the middle.
set combine_width [lindex $die_size(are_combine) 0]
set combine_middle [expr {$combine_width / 2.0}]
set pin_groups(are_combine) [subst {
  {north  2.0 12.0 {lane_valid 1 1} {lane_index 32 63} {lane_value 32 63} {lane_credit 1 1}}
  {north 13.0 23.0 {lane_valid 0 0} {lane_index 0 31} {lane_value 0 31} {lane_credit 0 0}}
  {north [expr {$combine_middle - 21.0}] [expr {$combine_middle + 11.0}]
    {flit_valid 0 3} {flit_body 0 111} {flit_credit 0 3}}
  {north [expr {$combine_width - 34.0}] [expr {$combine_width - 24.0}]
    {lane_valid 3 3} {lane_index 96 127} {lane_value 96 127} {lane_credit 3 3}}
  {north [expr {$combine_width - 23.0}] [expr {$combine_width - 13.0}]
    {lane_valid 2 2} {lane_index 64 95} {lane_value 64 95} {lane_credit 2 2}}
  {south [expr {$combine_middle - 13.0}] [expr {$combine_middle - 8.0}]
    {round_start} {round_enable 0 3} {round_done} {port_enable 0 3}}
  {south [expr {$combine_middle + 8.0}] [expr {$combine_middle + 10.0}] {core_clk} {core_rst_n}}
  {south [expr {$combine_middle + 12.0}] [expr {$combine_middle + 16.0}]
    {scan_en} {scan_in 0 3} {scan_out 0 3}}
}]
