include = ["signoff/are_top.limits.toml", "signoff/are_top_base.limits.toml", "signoff/are_top.power.toml"]
design  = "designs/are_top.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/are_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "are_lane"
lef  = "build/are_lane/views/are_lane.lef"
gds  = "build/are_lane/views/are_lane.gds"
lib  = { slow = "build/are_lane/views/are_lane_SS.lib", typical = "build/are_lane/views/are_lane_TT.lib", fast = "build/are_lane/views/are_lane_FF.lib" }

[[macro]]
name = "are_combine"
lef  = "build/are_combine/views/are_combine.lef"
gds  = "build/are_combine/views/are_combine.gds"
lib  = { slow = "build/are_combine/views/are_combine_SS.lib", typical = "build/are_combine/views/are_combine_TT.lib", fast = "build/are_combine/views/are_combine_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mcast*_flit[18]", "mcast*_flit[19]", "mcast*_flit[28]", "mcast*_flit[29]", "mcast*_flit[30]"]
reason = "multicast flit bits [19:18] and [30:28] are reserved and always 0"

[files]
synth = "build/are_top/1_synth.v"
odb   = "build/are_top/final/are_top.odb"
gds   = "build/are_top/final/are_top.gds"
