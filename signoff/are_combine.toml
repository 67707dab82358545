include = "signoff/are_combine.limits.toml"
design  = "designs/are_combine.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/are_combine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_combine.shift.sdc"]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Every port is registered inside the partition. The specification leaves 70%
# of the core period outside each way and 30% inside. Shift mode keeps the
# same split, so the top's long scan wires have the larger share.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.65625]
output_ns = [0.0, 0.65625]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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
names  = ["flit_body[2]", "flit_body[3]", "flit_body[12]", "flit_body[13]", "flit_body[14]"]
reason = "multicast flit bits [19:18] and [30:28] are reserved and always 0 (body bit n is flit bit n + 16)"

[files]
synth = "build/are_combine/1_synth.v"
odb   = "build/are_combine/final/are_combine.odb"
gds   = "build/are_combine/final/are_combine.gds"
