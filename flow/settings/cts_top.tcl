# ============================================================================
# cts_top.tcl  Top trunk balance settings
# ============================================================================

# Delay of one BUFx2 delay buffer at the head of a chain at SS, with its
# short wire, as the balance rounds read it
set delay_step_ps 16.0
