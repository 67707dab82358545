# ============================================================================
# synth.tcl  Synthesis settings by level
# ============================================================================

# Hardened blocks of each level
set hardened_blocks(are_lane)    {}
set hardened_blocks(are_combine) {}
set hardened_blocks(are_top)     {are_lane are_combine}

# Mapping target in ps, the core clock less setup uncertainty
set synth_clock_ps 909

# ABC sees these flavours; the flops come from the first one alone.
set synth_vt_flavours {LVT RVT SLVT}

# ABC load and driver, as the kit's flow sets them
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff     3.898
