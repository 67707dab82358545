# ============================================================================
# are_combine_liberty_power.toml  Workload power with the SRAM model's own power
# ============================================================================
# The sign-off refuses the locked SRAM adder of -2.87 mW, so its power and
# static-drop checks of are_combine do not run. This run gives the project's
# static-drop check the workload's cell power and each SRAM's Liberty power.

kind   = "block"
kit    = "asap7"
design = "designs/are_combine.json"

[power]
corner = "SS"

[[mode]]
name = "func"
sdc  = ["constraints/are_combine.func.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[files]
synth = "build/are_combine/1_synth.v"
odb   = "build/are_combine/final/are_combine.odb"
gds   = "build/are_combine/final/are_combine.gds"
