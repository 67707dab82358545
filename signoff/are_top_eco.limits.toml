# Top level: port budgets and instance limit of the ECO revision

kind = "block"
kit  = "asap7"

# Stream and multicast links, both directions, the next stepping's budget
[[timing.port]]
name       = ["stream*"]
modes      = ["func"]
input_ns   = [0.0, 0.470]
output_ns  = [0.0, 0.470]

[[timing.port]]
name       = ["mcast*"]
modes      = ["func"]
input_ns   = [0.0, 0.470]
output_ns  = [0.0, 0.470]

# Register and scan ports keep the base revision's budgets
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

# Instances that the ECO adds or moves
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 1500
