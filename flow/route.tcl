# ============================================================================
# route.tcl  Detailed route
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/grt.tcl

read_db $out_dir/7_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)

detailed_route -droute_end_iter $droute_end_iteration -output_drc $out_dir/reports/8_route_drc.rpt \
  -output_maze $out_dir/reports/8_route_maze.log -save_guide_updates -verbose 1
check_antennas -report_file $out_dir/reports/8_route_antenna.rpt

write_db $out_dir/8_route.odb
