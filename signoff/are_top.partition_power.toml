# ============================================================================
# are_top.partition_power.toml  Partition loads of the top, generated
# ============================================================================
# Written by checks/partition_power.tcl (make partition-power) from each
# partition's workload power at SS. Do not edit. Every SRAM counts 3.0 mW,
# every other cell its workload power.

[power]
macro_mw.are_lane    = 17.11
macro_mw.are_combine = 12.55
