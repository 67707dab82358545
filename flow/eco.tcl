# ============================================================================
# eco.tcl  Timing repair on the routed top
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/settings/cts_top.tcl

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

# Late clock leaves
# The balance counts whole delay buffers at an assumed delay, and a chain
# that comes out slower than assumed leaves its leaf late: on the fourth
# pass, which counted 16 ps a buffer, legalized chains took 23 to 29 ps a
# buffer and one leaf ended 58 ps after the median on the global route. On
# the routed extraction, a leaf more than the tolerance after the median of
# all leaves loses delay buffers of its own chain, nearest the leaf first,
# as long as it stays at or after the median.
proc clock_arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times core_clk SS]} { return "" }
  return [expr {[dict get $times core_clk SS] * 1e12}]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[string match BUF* $master]} {
    set input [$inst findITerm A]
    set output [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [[$iterm getInst] getMaster]
    if {![$iterm isClocked] || [$sink isBlock] || ![$sink isSequential] || [string match ICG* [$sink getName]]} {
      set sinks {}
      break
    }
    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![llength $sinks]} continue
  set arrivals [lmap pin $sinks {clock_arrival_ps $pin}]
  if {"" in $arrivals} continue
  lappend leaves [list $input [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set ordered [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set median [lindex $ordered [expr {[llength $ordered] / 2}]]
set trimmed_leaves 0
set removed_delays 0
foreach leaf $leaves {
  lassign $leaf input arrival
  if {$arrival - $median <= $eco_clock_tolerance_ps} continue
  set trimmed 0
  while 1 {
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} break
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] != 1} break
    set delay [expr {[clock_arrival_ps [$driver getName]/Y] - [clock_arrival_ps [$driver getName]/A]}]
    if {$arrival - $delay < $median} break
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $upstream
    set arrival [expr {$arrival - $delay}]
    incr removed_delays
    set trimmed 1
  }
  incr trimmed_leaves $trimmed
}
puts [format "late leaves: median %.1f ps, %d delay buffers removed ahead of %d leaves" \
  $median $removed_delays $trimmed_leaves]

# Hold by delay chains
# repair_timing -hold had not finished its first pass over 2,735 endpoints
# after 15 minutes, so each endpoint that misses hold at SS or FF gets a
# chain of delay buffers at its pin, as long as its miss calls for and its
# setup slack at SS allows. Rounds repeat on the endpoints that still miss.
# The buffers are made in the database directly: insert_buffer took over a
# second each. The rounds read the routed extraction, where a chain's own
# nets, at its pin, have no wire. On placement estimates the routed tree's
# leaves read up to 70 ps off their routed arrivals, and the third pass's
# chains then missed 716 endpoints at FF that the estimate had met.
# Slacks in the SDC's unit, ps
proc endpoint_slacks {path_delay corner limit_ps} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit_ps] {
    set pin [get_property $path endpoint]
    dict set slacks [get_full_name $pin] [list $pin [get_property $path slack]]
  }
  return $slacks
}

# The stream input registers, which the tree's balance leads, keep a margin
# of their own.
proc hold_margin_ps {endpoint} {
  foreach pattern $::leaf_lead_registers {
    if {[string match $pattern [lindex [split $endpoint /] 0]]} { return $::eco_stream_hold_margin_ps }
  }
  return $::eco_hold_margin_ps
}

set hold_master [[ord::get_db] findMaster $eco_hold_buffer]
set chain_buffers 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set needed [dict create]
  foreach corner {SS FF} {
    dict for {name found} [endpoint_slacks min $corner [expr {max($eco_hold_margin_ps, $eco_stream_hold_margin_ps)}]] {
      lassign $found pin slack
      set margin [hold_margin_ps $name]
      if {$slack >= $margin} continue
      set count [expr {int(ceil(($margin - $slack) / $eco_hold_step_ps($corner)))}]
      if {![dict exists $needed $name] || [lindex [dict get $needed $name] 1] < $count} {
        dict set needed $name [list $pin $count]
      }
    }
  }
  if {![dict size $needed]} break
  set setup [endpoint_slacks max SS 1000]
  set limited 0
  dict for {name found} $needed {
    lassign $found pin count
    if {[dict exists $setup $name]} {
      set room [expr {int(floor(([lindex [dict get $setup $name] 1] - $eco_setup_margin_ps) / $eco_setup_step_ps))}]
      if {$room < $count} { set count [expr {max(0, $room)}]; incr limited }
    }
    if {[string first / $name] < 0} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $hold_master hold_chain_$chain_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block hold_chain_net_$chain_buffers]
      set driven [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $driven
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      incr chain_buffers
    }
  }
  puts "hold round $round: [dict size $needed] endpoints, $chain_buffers buffers in all, $limited held back by setup"
}

# Repair
# The repair works on placement estimates: on the routes of an incremental
# global route it stopped at a 94-pin net whose route reached one pin
# (RSZ-0074), and at pins that no segment reached (GRT-0703). The routed
# figures above and the final report judge its result. The setup repair
# keeps every buffer, so that the hold chains stay in; a dont-touch on them
# stopped the long-wire repair (RSZ-3006).
remove_fillers
set_wire_rc -clock -resistance $top_clock_wire_rc(resistance) -capacitance $top_clock_wire_rc(capacitance)
estimate_parasitics -placement
# The trunk's and the spine's chains are their own repeaters: the repair
# put a repeater on each of their steps and delayed the far taps by about
# 20 ps a step.
foreach net [[ord::get_db_block] getNets] {
  if {[string match clock_trunk_*_clock [$net getName]]} { $net setDoNotTouch 1 }
}
# Long top nets get repeaters first: the scan inputs cross up to 500 um of
# the strip to the far lane, and the repair after the tree left one buffer
# driving 250 um of them. The scan enable's case analysis is lifted for it,
# since the repair skips a constant net, and the fifth pass left the scan
# enables of the multicast FIFOs' clock gates at up to 0.539 ns of slew.
# The sixth pass's routed scan enables still read up to 0.342 ns at FF
# against 0.32 ns on 67 pins, about 7% over the placement estimate that the
# repair had met, so the repair keeps a slew margin. The seventh pass's
# scan enable still reached the multicast ports' registers in nets of 63 to
# 98 pins behind a chain of BUFx24 repeaters, and the routed wire of the
# last of them, through the crowded gap, slowed its far pins to 0.41 ns at
# FF: the repair therefore also holds every net to a fanout limit.
set_max_fanout $eco_max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $eco_max_wire_um -slew_margin $eco_slew_margin_pct \
  -max_utilization [expr {$max_utilization($level) * 100}]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_buffer_percent $eco_buffer_percent -skip_buffer_removal \
  -max_utilization [expr {$max_utilization($level) * 100}]
foreach net [$block getNets] {
  if {[string match clock_trunk_*_clock [$net getName]]} { $net setDoNotTouch 0 }
}

# Legalize the new cells only
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the tree and the timed placement stay as they were.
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

# Route again
# Every signal net loses its wires and is routed again on fresh guides. With
# only the changed nets' wires removed, the router's first iteration
# counted 280,000 markers against the wires that it kept; an incremental
# global route had not ended after 15 minutes on 13,000 changed nets.
set moved [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { incr added; continue }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, [dict size $moved] moved or resized, $changed nets changed"

global_route -congestion_iterations $congestion_iterations {*}$global_route_options -verbose \
  -congestion_report_file $out_dir/reports/8_eco_congestion.rpt
detailed_route -droute_end_iter $eco_droute_end_iteration -output_drc $out_dir/reports/8_eco_drc.rpt \
  -save_guide_updates -verbose 1
check_antennas -report_file $out_dir/reports/8_eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out_dir/8_eco.odb
