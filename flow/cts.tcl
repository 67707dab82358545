# ============================================================================
# cts.tcl  Clock trees of a partition, SRAM clock lead and repair
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl

read_db $out_dir/5_place.odb
read_timing_views
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own. Their
# clock pins are hung on the register tree afterwards, one buffer level up.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_terms} continue
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Register tree
unset_case_analysis [get_ports scan_en]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock lead
# Each SRAM clock pin joins the ungated tree net, within reach of the SRAM,
# whose SS arrival is closest to the registers' mean less the planned lead.
# Only nets reached from the clock port through buffers are candidates.
source /opt/signoff/sdc.tcl
set mean [expr {[mean_clock_arrival core_clk SS] * 1e-12}]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set tree_nets {}
set pending [list [$block findNet core_clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set branch [$output getNet]
    if {$branch eq "NULL"} continue
    lappend pending $branch
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise 1]
    if {![dict exists $times core_clk SS]} continue
    lassign [$inst getLocation] x y
    lappend tree_nets [list $branch [dict get $times core_clk SS] $x $y]
  }
}
puts "SRAM clock: register mean [format %.1f [expr {$mean * 1e12}]] ps, [llength $tree_nets] tree nets"
set target [expr {$mean - $sram_clock_lead_ps * 1e-12}]
foreach item $sram_clock_pins {
  lassign $item iterm old_net
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found sram_x sram_y
  set best ""
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / $dbu}]
    if {$distance > $sram_clock_reach_um} continue
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "SRAM clock: no tree net within $sram_clock_reach_um um of [$inst getName]"
  }
  lassign $best net arrival
  $iterm connect $net
  puts "SRAM clock: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName],\
    driver arrival [format %.1f [expr {$arrival * 1e12}]] ps"
}
estimate_parasitics -placement

# Timing repair on the built tree
# Port delays now count from the mean arrival, so the SDC is read again.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin_ps($level) -max_buffer_percent $max_buffer_percent \
  -max_utilization [expr {$max_utilization($level) * 100}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $max_buffer_percent \
  -max_utilization [expr {$max_utilization($level) * 100}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns -max
write_db $out_dir/6_cts.odb
