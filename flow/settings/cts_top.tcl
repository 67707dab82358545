# ============================================================================
# cts_top.tcl  Top trunk balance settings
# ============================================================================

# Delay of one BUFx2 delay buffer at the head of a chain at SS, with its
# short wire, as the balance rounds read it
set delay_step_ps 16.0

# Hold repair after the tree
# The top's scan chains run between register groups that the trunk and the
# tree clock apart, and the first hold repair stopped at 20% more buffers.
set hold_buffer_percent 60

# Leaf balance of the top's own registers: rounds of whole delay buffers
# ahead of the leaf buffers that arrive more than the balance tolerance
# before the registers' mean
set leaf_balance_rounds 4
