include = ["signoff/are_top.limits.toml", "signoff/are_top_base.limits.toml"]
design  = "designs/are_top.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
