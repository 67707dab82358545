# ============================================================================
# cts.tcl  Clock tree and post-tree repair settings
# ============================================================================

# Tree cells and clustering
# The first flavour named gives the clock buffers. Clock wires are
# estimated on M5 (about 19 ohm/um) rather than the kit's 51 ohm/um average.
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
set clock_wire_layer       M5

# SRAM clock lead at SS
# The SRAM's LEF marks no pin as a clock, so its clock pins are named, and how far its tree net may lie
set sram_clock_terms    {wclk rclk}
set sram_clock_lead_ps  50.0
set sram_clock_reach_um 60.0

# Each SRAM's clock pins hang on a buffer of their own, beside the SRAM's
# halo, so that their load stays off the register tree. Its delay is first
# assumed and then measured.
set sram_clock_buffer          BUFx8_ASAP7_75t_L
set sram_clock_buffer_gap_um   1.0
set sram_clock_buffer_delay_ps 20.0

# Repair margins after the tree
# Hold keeps 6 ps for flat timing, where a partition's hold read up to
# that much worse than alone.
set cts_setup_margin_ps(are_lane)    10
set cts_setup_margin_ps(are_combine) 10
set cts_setup_margin_ps(are_top)     10
set hold_margin_ps                   6

# Top trunk
# Repeaters along the south channel from the clock pin to each partition's
# clock pin, and delay buffers to balance partitions against the top's own
# registers at SS.
set trunk_buffer          BUFx16f_ASAP7_75t_L
set trunk_tap_buffer      BUFx12f_ASAP7_75t_L
set trunk_step_um         60.0
set trunk_offset_um       4.86
set delay_buffer          BUFx2_ASAP7_75t_L
set balance_tolerance_ps  8.0
set balance_rounds        40
