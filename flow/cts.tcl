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
# Each SRAM's clock pins are driven by a buffer of their own beside the SRAM,
# so that the pins' load stays off the register tree: hung directly on a tree
# net, the four pins of a column made every register branch below that net
# arrive 60 to 130 ps late. The buffer's input joins the ungated tree net,
# within reach of the SRAM, whose SS arrival plus the buffer's delay is
# closest to the registers' mean less the planned lead. Only nets reached
# from the clock port through buffers are candidates. A second pass chooses
# again with the buffer's delay as measured at its output.
source /opt/signoff/sdc.tcl
source $flow_dir/settings/floorplan.tcl
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Arrivals are read after timing is brought up to date with the netlist.
proc clock_arrival_ss {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times core_clk SS]} { return "" }
  return [dict get $times core_clk SS]
}

proc clock_tree_nets {block} {
  set tree_nets {}
  set pending [list [$block findNet core_clk]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_buffer* [$inst getName]]} continue
      set branch [[$inst findITerm Y] getNet]
      if {$branch eq "NULL"} continue
      lappend pending $branch
      set arrival [clock_arrival_ss [$inst getName]/Y]
      if {$arrival eq ""} continue
      lassign [$inst getLocation] x y
      lappend tree_nets [list $branch $arrival $x $y]
    }
  }
  return $tree_nets
}

proc closest_tree_net {tree_nets x y target reach dbu} {
  set best ""
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$distance > $reach} continue
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

set mean [expr {[mean_clock_arrival core_clk SS] * 1e-12}]
set target [expr {$mean - $sram_clock_lead_ps * 1e-12}]
set tree_nets [clock_tree_nets $block]
puts "SRAM clock: register mean [format %.1f [expr {$mean * 1e12}]] ps, [llength $tree_nets] tree nets"

# One buffer for each SRAM, outside its halo beside its clock pins
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo_x [lindex $macro_halo($level) 0]
set sram_buffers {}
set index 0
# By name: the handles' order changes from run to run.
foreach sram_name [lsort -unique [lmap item $sram_clock_pins {[[lindex $item 0] getInst] getName}]] {
  set sram [$block findInst $sram_name]
  set iterms {}
  foreach item $sram_clock_pins {
    if {[[lindex $item 0] getInst] eq $sram} { lappend iterms [lindex $item 0] }
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  set box [$sram getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [expr {$x < $centre_x ? -1 : 1}]
  set edge_x [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set buffer_x [expr {round($edge_x + $side * ($halo_x + $sram_clock_buffer_gap_um) * $dbu)}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation $buffer_x [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer $sram [lindex $iterms 0] $buffer_x [expr {round($y)}]]
  incr index
}

set ::driver_arrival [dict create]
foreach pass {first second} {
  foreach item $sram_buffers {
    lassign $item buffer sram iterm x y
    set input [$buffer findITerm A]
    if {$pass eq "first"} {
      set delay [expr {$sram_clock_buffer_delay_ps * 1e-12}]
    } else {
      set delay [expr {[clock_arrival_ss [$buffer getName]/Y] - [dict get $::driver_arrival [$buffer getName]]}]
      $input disconnect
    }
    set best [closest_tree_net $tree_nets $x $y [expr {$target - $delay}] $sram_clock_reach_um $dbu]
    if {$best eq ""} {
      error "SRAM clock: no tree net within $sram_clock_reach_um um of [$sram getName]"
    }
    lassign $best net arrival
    $input connect $net
    dict set ::driver_arrival [$buffer getName] $arrival
    puts "SRAM clock ($pass pass): [$sram getName] by [$buffer getName] on [$net getName],\
      driver arrival [format %.1f [expr {$arrival * 1e12}]] ps, buffer [format %.1f [expr {$delay * 1e12}]] ps"
  }
  estimate_parasitics -placement
}
foreach item $sram_buffers {
  lassign $item buffer sram
  set arrival [clock_arrival_ss [$buffer getName]/Y]
  puts "SRAM clock: [$sram getName] at [format %.1f [expr {($arrival - $mean) * 1e12}]] ps from the mean"
}

# Scan chains by clock leaf
# Ordered ahead of the hold repair, which otherwise buffers every scan input
# that follows a flop on another leaf.
source $flow_dir/scan_order.tcl
order_chains_by_leaf $out_dir/scan_chains.txt $out_dir/scan_chains_cts.txt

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
