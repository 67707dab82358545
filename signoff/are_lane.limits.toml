# Merge lane partition: the specification's limits

kind = "block"
kit  = "asap7"

# Planned size 21,000 cells; the ceiling is twice that
cells = 42000

[limits]
# 3% static drop per rail, shared with the top (2.25%)
ir_drop_pct = 0.75

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
# Every SRAM draws 3 mW for the static drop. The SRAM model's Liberty
# already gives 5.87 mW at 1.0667 GHz with both clocks running every cycle
# (5.38 pJ a cycle and 0.13 mW leakage), and this figure is added to it.
macro_mw.fakeregfile_128x64 = -2.87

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

# Outline at RTL freeze, from the utilization target (108.000 x 77.760 um)
[[goal]]
figure = "die_area_um2"
max    = 8398.1
