# Top level: port budgets of the base revision

kind = "block"
kit  = "asap7"

[[timing.port]]
name       = ["stream*"]
modes      = ["func"]
input_ns   = [0.0, 0.375]
output_ns  = [0.0, 0.375]

[[timing.port]]
name       = ["mcast*"]
modes      = ["func"]
input_ns   = [0.0, 0.375]
output_ns  = [0.0, 0.375]
