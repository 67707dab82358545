include = ["signoff/are_top.limits.toml", "signoff/are_top_eco.limits.toml", "signoff/are_top.power.toml",
           "signoff/are_top.partition_power.toml"]
design  = "designs/are_top.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/are_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_top_eco.shift.sdc"]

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

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable field of the register map lies in bits [15:0], and bits not listed ignore writes (Interface, Register map)"

# ----------------------------------------------------------------------------
# Clock and reset crossings (Specification, Register port and Resets)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_level", "u_register_port.core_ack"]
reason = "the register port's request and acknowledge levels of its four-phase handshake, each through a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
reason = "asynchronous register-port reset, asserted at once and released through a two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous core reset, asserted at once and released through a two-stage synchronizer on core_clk; it also clears the acknowledge synchronizer and the request synchronizer, and its release reaches reg_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata"]
reason = "the request's command, held on reg_clk from the request until the acknowledge, is loaded on core_clk only by the access start, which follows the synchronized request level"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_combine.scan_in", "u_lane*.scan_in"]
reason = "the scan inputs change only in the shift mode; in the functional mode scan_en holds every scan flip-flop on its functional input, so a scan input reaches no register's state, and the functional constraints take out its setup for that reason and keep its hold; the bench drives every scan input at random in every functional run"

[[crossing]]
scheme = "other"
from   = ["u_register_port.core_read_data"]
to     = ["u_register_port.captured_data"]
reason = "the core's read data is held from the access's read stage, before its acknowledge level rises, until the next access, which cannot start before the register side has seen that acknowledge and the request has fallen; the register side loads it in every waiting cycle and shows it only with reg_ack, which follows the synchronized acknowledge two reg_clk edges after the data settled"

# ----------------------------------------------------------------------------
# Layout of the ECO revision
# ----------------------------------------------------------------------------

# The RTL does not change, so the netlist is proved against the base's
# synthesis.
[files]
synth = "build/are_top/1_synth.v"
odb   = "build/are_top_eco/final/are_top.odb"
gds   = "build/are_top_eco/final/are_top.gds"

# The start is the base's routed database. Its clock tree, its logic apart
# from buffers and sizes, and its outline stay as they are.
[frozen]
start  = "build/are_top/final/are_top.odb"
keep   = ["clock_tree", "logic", "outline"]
reason = "the next stepping's top moves mcast0 and mcast1 to the east edge on the frozen clock tree"
