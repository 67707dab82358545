# ============================================================================
# place.tcl  Timing-driven global placement
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl

read_db $out_dir/4_pdn.odb
read_timing_views
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)

# Global placement
# Pins and macros are fixed by the floorplan; cells are padded by one site
# each side to leave room for later buffers.
global_placement -timing_driven -routability_driven -skip_io \
  -density $place_density($level) \
  -pad_left $place_pad_left -pad_right $place_pad_right

# Port registers that the floorplan held FIRM are released for repair and
# legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $out_dir/5_1_global.odb
