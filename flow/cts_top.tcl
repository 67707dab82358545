# ============================================================================
# cts_top.tcl  Top clock trunk, register trees and partition balance
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/cts_top.tcl
source $flow_dir/clock_balance.tcl

read_db $out_dir/5_place.odb
read_timing_views
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
set_wire_rc -clock -resistance $top_clock_wire_rc(resistance) -capacitance $top_clock_wire_rc(capacitance)
foreach dir $block_dirs {
  foreach file [glob $dir/*_clock_SS.tcl] {
    source $file
  }
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set root_net [$block findNet core_clk]

# Partition clock pins off the tree
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_master} continue
  set iterm [$inst findITerm core_clk]
  $iterm disconnect
  lappend partition_pins $iterm
}

# Clock gate clusters
# A gate with more registers than a cluster is split by location, each part
# on a copy of the gate that drives its registers directly. The tree then
# reaches every gate at the level of its own leaf buffers. With the tree
# builder's sub-tree below each gate, the 107 registers of a FIFO entry
# arrived about 90 ps after the ungated leaves, and the balance delayed the
# whole top by that much.
proc sink_groups {sinks limit diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $diameter} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
    [sink_groups [lrange $sorted $half end] $limit $diameter]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  $gate swapMaster $gate_master
  set groups [sink_groups $sinks $clock_gate_sinks $clock_cluster_diameter]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] * $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group] * $dbu}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_copy$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock gates: $gate_copies copies of $clock_gate_master added"

# Top register trees
# The tree is built on the two clock ports' nets alone, so that each gate
# drives its registers without a tree of its own. The tree builder takes the
# gates for macros, which it clusters by four over 210 um unless told
# otherwise, and the gates' registers then arrived up to 400 ps after the
# ungated ones. A gate's clock pin takes 2.1 fF, four times a flop's, so
# its clusters are smaller.
unset_case_analysis [get_ports scan_en]
clock_tree_synthesis -clk_nets {core_clk reg_clk} -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_case_analysis 0 [get_ports scan_en]

# Long tree nets
# The builder's upper nets reached the gates' clusters with up to 580 um of
# wire behind one buffer, 105 ps of slew on the estimate and 224 ps once
# routed, so every clock net longer than the limit gets repeaters.
repair_clock_nets -max_wire_length $top_clock_max_wire_um

# Trunk to the partitions
# One chain of repeaters from the clock pin to each partition's clock pin
# along the south channel. Each chain starts with its own delay stage, so
# the partitions can be balanced apart.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set trunk_y [expr {[[$block getCoreArea] yMin] + $trunk_offset_um * $dbu}]
set chains {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [$inst getName]
  set distance [expr {abs($pin_x - $port_x) / $dbu}]
  set steps [expr {max(1, int(ceil($distance / $trunk_step_um)))}]
  set net $root_net
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$port_x + ($pin_x - $port_x) * $step / double($steps)}]
    set master [expr {$step == $steps ? $trunk_tap_buffer : $trunk_buffer}]
    set buffer [add_buffer clock_trunk_${name}_$step $master $x $trunk_y $net]
    set net [[$buffer findITerm Y] getNet]
  }
  $iterm connect $net
  lappend chains [list $iterm [$block findInst clock_trunk_${name}_0]]
  puts "trunk: $name over [format %.1f $distance] um with [expr {$steps + 1}] buffers"
}

# Root buffer at the clock pin
# The pin's driver, a BUFx4 outside, took 79 ps into the seven roots of the
# tree and the trunk, so one trunk buffer beside the pin drives them all.
# The tree builder's roots hang on a head buffer of their own, where the
# balance adds the top's delay.
set port_iterms [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root_buffer [add_buffer clock_trunk_root $trunk_buffer $port_x [expr {$trunk_y - 2.0 * $dbu}] $root_net]
set root_output [[$root_buffer findITerm Y] getNet]
set top_head [add_buffer clock_trunk_top $trunk_tap_buffer $port_x [expr {$trunk_y + 2.0 * $dbu}] $root_output]
set top_output [[$top_head findITerm Y] getNet]
foreach iterm $port_iterms {
  $iterm disconnect
  if {[string match clock_trunk_* [[$iterm getInst] getName]]} {
    $iterm connect $root_output
  } else {
    $iterm connect $top_output
  }
}

# Trunk buffers legal and fixed
# Legalizing after the balance moved trunk buffers in the crowded channel
# and delayed whole partitions by up to 90 ps, so they are fixed first.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Trunk wires at double width and spacing
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Balance
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set leaves [balance_leaves $leaf_balance_rounds {estimate_parasitics -placement}]
lassign [balance_sides $chains $top_head $balance_rounds {estimate_parasitics -placement}] chains top_head
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]] || [string match clock_leaf_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement
puts [format "balanced: top %.1f ps, partitions %s ps" [mean_clock_arrival core_clk SS] \
  [join [lmap chain $chains {format %.1f [partition_arrival_ps [lindex $chain 0]]}] " "]]

# Scan chains by clock leaf
source $flow_dir/scan_order.tcl
order_chains_by_leaf $out_dir/scan_chains.txt $out_dir/scan_chains_cts.txt

# Timing repair on the built tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin_ps($level) -max_buffer_percent $max_buffer_percent \
  -max_utilization [expr {$max_utilization($level) * 100}]
if {$top_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent \
    -max_utilization [expr {$max_utilization($level) * 100}]
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "top mean arrival %.1f ps" [mean_clock_arrival core_clk SS]]
foreach chain $chains {
  puts [format "%s registers at %.1f ps" [[[lindex $chain 0] getInst] getName] \
    [partition_arrival_ps [lindex $chain 0]]]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
write_db $out_dir/6_cts.odb
