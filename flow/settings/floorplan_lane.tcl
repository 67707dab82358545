# ============================================================================
# floorplan_lane.tcl  Lane outline, SRAM slots and pin plan
# ============================================================================

# Lane outline
# The width holds the routed cell and tap area at the utilization target,
# beside the SRAMs and their halos, rounded up to the outline step.
set die_size(are_lane) [list 108.000 $partition_height]

# Lane SRAM slots
# Taken by the SRAM instances in name order: inputs N0, N1, S0, S1. Pin edges
# face inward: the west column mirrored, the east column as drawn.
set sram_slots(are_lane) {
  {west north MY}
  {east north R0}
  {west south MY}
  {east south R0}
}

# Lane pins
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
