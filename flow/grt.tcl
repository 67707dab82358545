# ============================================================================
# grt.tcl  Global route with repair on routed parasitics
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl

read_db $out_dir/6_cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
foreach {layers adjustment} $route_adjustment($level) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Clock wires on default rules where the level's settings say so
if {!$clock_ndr} {
  foreach net [[ord::get_db_block] getNets] {
    $net setNonDefaultRule NULL
  }
}

# Global route
pin_access
global_route -congestion_iterations $congestion_iterations {*}$global_route_options -verbose \
  -congestion_report_file $out_dir/reports/7_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed parasitics
set_placement_padding -global -left $place_pad_left -right $place_pad_right
# The trunk's and the spine's chains are their own repeaters: the repair
# put a repeater on each of their steps and delayed the far taps by about
# 20 ps a step.
foreach net [[ord::get_db_block] getNets] {
  if {[string match clock_trunk_*_clock [$net getName]]} { $net setDoNotTouch 1 }
}
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization [expr {$max_utilization($level) * 100}]
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_options \
  -congestion_report_file $out_dir/reports/7_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin_ps -max_buffer_percent $max_buffer_percent \
  -max_utilization [expr {$max_utilization($level) * 100}]
if {$grt_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $max_buffer_percent \
    -max_utilization [expr {$max_utilization($level) * 100}]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_options \
  -congestion_report_file $out_dir/reports/7_grt_congestion_timing.rpt

foreach net [[ord::get_db_block] getNets] {
  if {[string match clock_trunk_*_clock [$net getName]]} { $net setDoNotTouch 0 }
}

# Clock balance on the global route
if {$grt_clock_balance} {
  source $flow_dir/clock_balance_grt.tcl
}

# Filler and decap go in ahead of detailed routing, which then routes
# around their shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $out_dir/7_grt.odb
