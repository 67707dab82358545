# ============================================================================
# resize.tcl  Electrical repair, setup repair and legal placement
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl

read_db $out_dir/5_2_stitch.odb
read_timing_views
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
estimate_parasitics -placement

# Port buffers and electrical repair
# The scan enable is constant in the functional mode, and both commands skip
# a constant net: its case analysis is lifted while its tree is built.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -max_wire_length $max_wire_length_um -max_utilization [expr {$max_utilization($level) * 100}]
set_case_analysis 0 [get_ports scan_en]

# Legal placement of the repaired design
# Buffers on wires that cross a partition move to the nearest rows, up to
# 40 um in the top, so setup is repaired on the legal placement.
detailed_placement
estimate_parasitics -placement

# Setup repair before the clock tree, with ideal clocks
if {[info exists port_path_delay_ps($level)]} {
  set link_inputs  [get_ports -filter "direction == input" $port_path_ports($level)]
  set link_outputs [get_ports -filter "direction == output" $port_path_ports($level)]
  set_input_delay  -clock core_clk -max $port_path_delay_ps($level) $link_inputs
  set_output_delay -clock core_clk -max $port_path_delay_ps($level) $link_outputs
}
repair_timing -setup -setup_margin $setup_margin_ps($level) -max_buffer_percent $max_buffer_percent \
  -max_utilization [expr {$max_utilization($level) * 100}]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supply nets.
global_connect

estimate_parasitics -placement
write_db $out_dir/5_place.odb
