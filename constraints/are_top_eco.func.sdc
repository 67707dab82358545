# ============================================================================
# are_top_eco.func.sdc  ECO revision of the top, functional mode
# ============================================================================

# The base revision's constraints, with its clocks, modes, derates, port
# environment, register and scan ports and crossings
source [file join [file dirname [file normalize [info script]]] are_top.func.sdc]

# ----------------------------------------------------------------------------
# Stream and multicast links, core_clk
# ----------------------------------------------------------------------------

# The next stepping's budget replaces the base's on the same ports. A second
# -max delay with the same clock and reference pin overrides the first, and
# the -min delays of the base stay.
set link_budget 470.0

set_input_delay  {*}$core_outside -max $link_budget $link_inputs
set_output_delay {*}$core_outside -max $link_budget $link_outputs
