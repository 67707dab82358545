# ============================================================================
# are_lane_liberty_power.toml  Workload power with the SRAM model's own power
# ============================================================================
# The sign-off refuses the locked SRAM adder of -2.87 mW, so its power and
# static-drop checks of are_lane do not run. This run gives the project's
# static-drop check the workload's cell power and each SRAM's Liberty power.

kind   = "block"
kit    = "asap7"
design = "designs/are_lane.json"

[power]
corner = "SS"

[[mode]]
name = "func"
sdc  = ["constraints/are_lane.func.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[files]
synth = "build/are_lane/1_synth.v"
odb   = "build/are_lane/final/are_lane.odb"
gds   = "build/are_lane/final/are_lane.gds"
