# ============================================================================
# are_combine.shift.sdc  Combine constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000.0 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM's Liberty is typical only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Inputs are driven as by the top's port buffers, and outputs load a top
# wire and register. Timing views are written with ::timing_view set, which
# leaves the driver out: write_timing_model would add the clock driver's
# delay to every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Partition interface, core_clk
# ----------------------------------------------------------------------------

# Every port is registered inside the combine. The functional split holds in
# shift as well: 70% of the period (7 ns) is left outside, because the top's
# scan wires run up to the length of the strip.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget_outside [expr {0.70 * 10000.0}]

set_input_delay  {*}$outside -max $budget_outside [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0             [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget_outside [all_outputs]
set_output_delay {*}$outside -min 0.0             [all_outputs]
