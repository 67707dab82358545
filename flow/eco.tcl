# ============================================================================
# eco.tcl  Timing repair on the routed top
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/eco.tcl

read_db $out_dir/8_route.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
foreach {layers adjustment} $route_adjustment($level) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

# Routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/reports/8_eco_routed.spef
read_spef $out_dir/reports/8_eco_routed.spef
puts "before the repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Connections before the repair
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The repair works on placement estimates: on the global route that the
# incremental router rebuilt, the repair stopped at a 94-pin net whose route
# reached one pin (RSZ-0074). The routed figures above and the final report
# judge its result.
remove_fillers
global_route -start_incremental
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_buffer_percent $eco_buffer_percent \
  -max_utilization [expr {$max_utilization($level) * 100}]
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_buffer_percent \
  -max_utilization [expr {$max_utilization($level) * 100}]

# Legalize the new cells only
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the routed wiring around them stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rewire what changed
# Every net whose pins changed, or whose cells moved or were resized, loses
# its wires and is routed again.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name]
    || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$changed} { incr rewired }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added,\
  [dict size $moved] moved or resized, $rewired nets routed again"

global_route -end_incremental {*}$global_route_options \
  -congestion_report_file $out_dir/reports/8_eco_congestion.rpt
detailed_route -droute_end_iter $eco_droute_end_iteration -output_drc $out_dir/reports/8_eco_drc.rpt \
  -save_guide_updates -verbose 1
check_antennas -report_file $out_dir/reports/8_eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out_dir/8_eco.odb
