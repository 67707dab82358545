# Top level: the specification's limits for every revision

kind = "block"
kit  = "asap7"

# Planned size 13,000 cells of its own; the ceiling is twice that
cells = 26000

[limits]
# 3% static drop per rail, shared with the partitions (0.75%)
ir_drop_pct = 2.25

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

# Clocks
[[timing.clock]]
name      = "core_clk"
modes     = ["func"]
period_ns = 0.9375

[[timing.clock]]
name      = "reg_clk"
modes     = ["func"]
period_ns = 5.0

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.010, 0.028]

# Ports
[[timing.port]]
name       = ["reg_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained merge rate, merged pairs per core cycle
[[goal]]
figure = "bench_pairs_per_cycle"
min    = 1.0

# Outline at RTL freeze (596.160 x 97.200 um), for every revision
[[goal]]
figure = "die_area_um2"
max    = 57946.8
