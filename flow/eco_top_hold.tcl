# ============================================================================
# eco_top_hold.tcl  Delay cells on ECO paths that miss hold
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/settings/eco_top.tcl
source $flow_dir/eco_top_procs.tcl

open_eco_step $out_dir/4_sizing.odb
set block [ord::get_db_block]

# ECO paths
# A path is the ECO's when a cell that the ECO added, moved or resized lies
# on it. The base's own paths keep the margins of the base's repair, judged
# on its routed extraction, which this estimate cannot repeat: taken with
# them, the scan hops from the multicast registers read under the margin
# here and drew 253 delay cells.
set touched [changed_cells $::env(BASE_DB)]
puts "hold: [dict size $touched] cells added, moved or resized since the base"

proc eco_path {path_end} {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $::touched [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# Slacks in the SDC's unit, ps
proc endpoint_slacks {path_delay corner limit_ps} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit_ps] {
    dict set slacks [get_full_name [get_property $end endpoint]] [list $end [get_property $end slack]]
  }
  return $slacks
}

# Delay chains
# An ECO endpoint under the margin at SS or FF gets delay cells at its pin,
# as many as its miss calls for and its setup slack at SS allows.
set hold_master [[ord::get_db] findMaster $eco_hold_buffer]
set added {}
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set needed [dict create]
  foreach corner {SS FF} {
    dict for {name found} [endpoint_slacks min $corner $eco_hold_margin_ps] {
      lassign $found end slack
      if {![eco_path $end]} continue
      set count [expr {int(ceil(($eco_hold_margin_ps - $slack) / $eco_hold_step_ps($corner)))}]
      if {![dict exists $needed $name] || [lindex [dict get $needed $name] 1] < $count} {
        dict set needed $name [list [get_property $end endpoint] $count]
      }
    }
  }
  puts "hold round $round: [dict size $needed] ECO endpoints under the margin"
  if {![dict size $needed]} break
  set setup [endpoint_slacks max SS 1000]
  dict for {name found} $needed {
    lassign $found pin count
    if {[dict exists $setup $name]} {
      set room [expr {int(floor(([lindex [dict get $setup $name] 1] - $eco_setup_margin_ps) / $eco_hold_step_ps(SS)))}]
      set count [expr {max(0, min($count, $room))}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set number [llength $added]
      set buffer [odb::dbInst_create $block $hold_master eco_hold_$number]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_hold_net_$number]
      set driven [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $driven
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      lappend added $buffer
      dict set touched [$buffer getName] 1
    }
  }
}
puts "hold: [llength $added] delay cells added"

if {[llength $added]} {
  legalize_only $added
  global_connect
}

close_eco_step $out_dir/5_hold.odb
report_moved_ports $out_dir/reports/5_hold.txt
