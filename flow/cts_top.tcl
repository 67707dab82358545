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

# Pin edges free for the signal routes
# The floorplan's M5 obstructions along the partitions' north and south
# edges kept the grid's straps off them; the routes need them now.
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set freed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M5"} continue
  if {[$box yMin] in $edges || [$box yMax] in $edges} {
    odb::dbObstruction_destroy $obstruction
    incr freed
  }
}
puts "pin edges: $freed M5 obstructions taken away"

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
  set groups [sink_groups $sinks $clock_gate_sinks $clock_gate_diameter_um]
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

# Trunk, spine and register taps
# The clock pin's driver, a BUFx4 outside, took 79 ps into the roots of the
# tree and the trunk, so one trunk buffer beside the pin drives them all:
# the partitions' chains and the head of the top's spine. The spine runs
# west and east along the south channel at the trunk step. At each of its
# nodes a tap buffer in the south channel and one in the north channel,
# fed across the partitions on M6 and M7, drive the top's registers and
# clock gates of their column and side, and the tree builder builds a tree
# below each tap. With one tree for all the top's registers, its leaves
# spread from 257 to 569 ps at the tree stage: the stream input gates at
# the south-west corner hung on chains of wire repeaters 110 um long behind
# a leaf buffer, and arrived up to 120 ps after the mean. Each tap is a side
# of the balance, with its own delay stage.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set core [$block getCoreArea]
set trunk_y [expr {[$core yMin] + $trunk_offset_um * $dbu}]
set north_y [expr {[$core yMax] - $trunk_offset_um * $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x $y]
}
set root_buffer [add_buffer clock_trunk_root $trunk_buffer $port_x [expr {$trunk_y - 2.0 * $dbu}] $root_net]
set root_output [[$root_buffer findITerm Y] getNet]
set top_head [add_buffer clock_trunk_top $trunk_buffer $port_x [expr {$trunk_y + 2.0 * $dbu}] $root_output]

set step [expr {$top_tap_step_um * $dbu}]
set west [expr {-int(round(($port_x - [$core xMin]) / $step - 0.5))}]
set east [expr {int(round(([$core xMax] - $port_x) / $step - 0.5))}]
set columns {}
for {set column $west} {$column <= $east} {incr column} {
  set x [expr {min(max($port_x + $column * $step, [$core xMin] + $dbu), [$core xMax] - 4.0 * $dbu)}]
  set tap_group($column,s) {}
  set tap_group($column,n) {}
  lappend columns [list $column $x]
}
foreach sink $sinks {
  lassign $sink iterm x y
  set column [expr {min(max(int(round(($x - $port_x) / $step)), $west), $east)}]
  set side [expr {$y < $middle_y ? "s" : "n"}]
  lappend tap_group($column,$side) $iterm
}

# Spine nodes, west and east of the head
set node_net(0) [[$top_head findITerm Y] getNet]
foreach direction {-1 1} limit [list $west $east] name {w e} {
  set net $node_net(0)
  for {set column $direction} {abs($column) <= abs($limit)} {incr column $direction} {
    set x [lindex [lsearch -index 0 -inline $columns $column] 1]
    set buffer [add_buffer clock_trunk_spine_$name[expr {abs($column)}] $trunk_buffer $x $trunk_y $net]
    set net [[$buffer findITerm Y] getNet]
    set node_net($column) $net
  }
}

set tap_nets {}
set taps {}
foreach entry $columns {
  lassign $entry column x
  foreach side {s n} y [list [expr {$trunk_y + 1.0 * $dbu}] [expr {$north_y - 1.0 * $dbu}]] {
    if {![llength $tap_group($column,$side)]} continue
    set index [expr {$column - $west}]
    set tap [add_buffer clock_trunk_tap_$side$index $trunk_tap_buffer $x $y $node_net($column)]
    set tap_net [[$tap findITerm Y] getNet]
    foreach iterm $tap_group($column,$side) {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lappend taps $tap
    puts [format "tap %s: %d sinks at x %.1f um" [$tap getName] [llength $tap_group($column,$side)] [expr {$x / $dbu}]]
  }
}

# Register trees below the taps
# The tree is built on the taps' nets and reg_clk alone, so that each gate
# drives its registers without a tree of its own. The tree builder takes the
# gates for macros, which it clusters by four over 210 um unless told
# otherwise, and the gates' registers then arrived up to 400 ps after the
# ungated ones. A gate's clock pin takes 2.1 fF, four times a flop's, so
# its clusters are smaller.
unset_case_analysis [get_ports scan_en]
clock_tree_synthesis -clk_nets [concat $tap_nets reg_clk] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_case_analysis 0 [get_ports scan_en]

# Long tree nets
# The builder's upper nets reached the gates' clusters with up to 580 um of
# wire behind one buffer, 105 ps of slew on the estimate and 224 ps once
# routed, so every clock net longer than the limit gets repeaters.
repair_clock_nets -max_wire_length $top_clock_max_wire_um

# The spine's steps are its own repeaters, so the repeaters that the repair
# put on the spine's nets come out again: they cost the far taps 17 to 19
# ps a step. The spine's nets, and the taps' inputs across the partitions,
# are routed at double width and spacing.
set removed 1
set unbuffered 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]] && ![string match max_length* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {![regexp {^clock_trunk_(root|top|spine_[we][0-9]+)$} $driver]} continue
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr unbuffered
    set removed 1
  }
}
puts "spine: $unbuffered repeaters taken off"

# Trunk to the partitions
# One chain of repeaters from the root buffer to each partition's clock pin
# along the south channel. Each chain starts with its own delay stage, so
# the partitions can be balanced apart.
set chains {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [$inst getName]
  set distance [expr {abs($pin_x - $port_x) / $dbu}]
  set steps [expr {max(1, int(ceil($distance / $trunk_step_um)))}]
  set net $root_output
  for {set step_index 0} {$step_index <= $steps} {incr step_index} {
    set x [expr {$port_x + ($pin_x - $port_x) * $step_index / double($steps)}]
    set master [expr {$step_index == $steps ? $trunk_tap_buffer : $trunk_buffer}]
    set buffer [add_buffer clock_trunk_${name}_$step_index $master $x $trunk_y $net]
    set net [[$buffer findITerm Y] getNet]
  }
  $iterm connect $net
  lappend chains [list $iterm [$block findInst clock_trunk_${name}_0]]
  puts "trunk: $name over [format %.1f $distance] um with [expr {$steps + 1}] buffers"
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
set top_sides [tap_sides]
lassign [balance_sides $chains $top_sides $balance_rounds {estimate_parasitics -placement}] chains top_sides
set leaves [balance_leaves $leaf_balance_rounds {estimate_parasitics -placement}]
lassign [balance_sides $chains $top_sides $balance_rounds {estimate_parasitics -placement}] chains top_sides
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
