# Combine partition: the specification's limits

kind = "block"
kit  = "asap7"

# Planned size 18,000 cells; the ceiling is twice that
cells = 36000

[limits]
# 3% static drop per rail, shared with the top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name      = "core_clk"
modes     = ["func"]
period_ns = 0.9375

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.010, 0.028]
