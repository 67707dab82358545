# ============================================================================
# are_top.func.sdc  Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 937.5
set reg_period  5000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is held off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Stream and multicast links, core_clk
# ----------------------------------------------------------------------------

set link_budget 375.0
set link_inputs  [get_ports {stream*_valid stream*_flit[*] mcast*_credit}]
set link_outputs [get_ports {stream*_credit mcast*_valid mcast*_flit[*]}]

set_input_delay  {*}$core_outside -max $link_budget $link_inputs
set_input_delay  {*}$core_outside -min 0.0          $link_inputs
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0.0          $link_outputs

# ----------------------------------------------------------------------------
# Register port, reg_clk
# ----------------------------------------------------------------------------

set register_budget [expr {0.45 * $reg_period}]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max $register_budget $register_inputs
set_input_delay  {*}$reg_outside -min 0.0              $register_inputs
set_output_delay {*}$reg_outside -max $register_budget $register_outputs
set_output_delay {*}$reg_outside -min 0.0              $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 0 of the top is the reg_clk chain; every other chain is on core_clk.
set scan_core_in_names  {scan_en}
set scan_core_out_names {}
for {set chain 1} {$chain < 24} {incr chain} {
  lappend scan_core_in_names  "scan_in\[$chain\]"
  lappend scan_core_out_names "scan_out\[$chain\]"
}
set scan_core_inputs  [get_ports $scan_core_in_names]
set scan_core_outputs [get_ports $scan_core_out_names]
set scan_reg_inputs   [get_ports {scan_in[0]}]
set scan_reg_outputs  [get_ports {scan_out[0]}]

set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0                         $scan_core_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0                         $scan_core_outputs
set_input_delay  {*}$reg_outside  -max [expr {0.5 * $reg_period}]  $scan_reg_inputs
set_input_delay  {*}$reg_outside  -min 0.0                         $scan_reg_inputs
set_output_delay {*}$reg_outside  -max [expr {0.5 * $reg_period}]  $scan_reg_outputs
set_output_delay {*}$reg_outside  -min 0.0                         $scan_reg_outputs

# This mode holds scan_en at 0, so every scan flip-flop takes its functional
# input and no scan input reaches a register's state; their setup is timed
# in the shift mode only, and their hold check stays. The bench changes them
# at random in every functional run, on the RTL and on the netlists, where a
# path from them would show as a wrong result.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Resets and clock crossings
# ----------------------------------------------------------------------------

set crossing_bound $core_period

# core_rst_n and reg_rst_n are asynchronous and enter only the clears of
# reset synchronizers. Their delay is bounded to one core period with clock
# latency ignored, and they have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The register port crosses reg_clk and core_clk as levels through two-stage
# synchronizers, with address, data and read data held stable meanwhile. One
# core period bounds every crossing path, so each word settles well before
# its synchronized level is seen; hold has no meaning across the crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
