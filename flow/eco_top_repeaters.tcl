# ============================================================================
# eco_top_repeaters.tcl  Moved multicast nets buffered from their gaps east
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/settings/eco_top.tcl
source $flow_dir/eco_top_procs.tcl

open_eco_step $out_dir/1_pins.odb
set block [ord::get_db_block]
lassign [die_box] die_left die_bottom die_right die_top
set band_left [expr {$die_right - $eco_band_width}]
set middle [expr {($die_bottom + $die_top) / 2.0}]

# Fill comes out, so that the new cells find room; it goes back before the
# detailed route.
remove_fillers

# Gaps with rows at mid-height
# West to east: the west region, the combine's side gaps and the east band.
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] > $middle || [um [$box yMax]] <= $middle} continue
  lappend gaps [list [um [$box xMin]] [um [$box xMax]]]
}
set gaps [lsort -real -index 0 $gaps]
puts "gaps with rows at mid-height: $gaps"

# Buffer places along a moved net
# A gap buffer at the end of the register side's gap nearer the band, a
# station in each gap between that gap and the band farther than the station
# spacing from the buffer before it, and a band buffer. All of a net's
# buffers stand at one height near its pin's, so that the stages between
# gaps run straight on the partitions' M6, which the base's nets leave free
# over the partitions. Set in a column beside the register, or all of them within the
# corridor's height, the buffers crowded the gap's end, and the global
# route took many stages through a channel on M2 to M4, at about four times
# the resistance of M6.
proc gap_of {x} {
  foreach gap $::gaps {
    lassign $gap left right
    if {$left <= $x && $right >= $x} { return $gap }
  }
  return ""
}

proc buffer_xs {register_x} {
  global gaps band_left eco_station_spacing_um eco_station_inset_um
  set home [gap_of $register_x]
  set xs [list [expr {$home eq "" ? $register_x : [lindex $home 1] - $eco_station_inset_um}]]
  foreach gap $gaps {
    lassign $gap left right
    if {$left <= [lindex $xs 0] || $left >= $band_left - 1e-3} continue
    set station [expr {$right - $eco_station_inset_um}]
    if {$station - [lindex $xs end] > $eco_station_spacing_um} { lappend xs $station }
  }
  lappend xs [expr {($band_left + [lindex [die_box] 2]) / 2.0}]
  return $xs
}

# Heights off the M6 straps
# The moved pins' span maps onto the heights within it that the M6 strap
# pairs leave free, in pin order. Where a pin's height fell on a strap
# pair, the detailed route set its stage beside the pair and beside the
# next stage on adjacent tracks for the whole 225 um, which raised its load
# from about 25 fF to about 61 fF.
set die_width [expr {$die_right - $die_left}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $eco_corridor_layer} continue
      if {[um [expr {[$box xMax] - [$box xMin]}]] < $die_width / 2.0} continue
      lappend straps [list [expr {[um [$box yMin]] - $eco_strap_clearance_um}] [expr {[um [$box yMax]] + $eco_strap_clearance_um}]]
    }
  }
}
set pin_ys [lsort -real [lmap bterm [moved_ports] {um [lindex [inst_centre $bterm] 1]}]]
set free [list [list [lindex $pin_ys 0] [lindex $pin_ys end]]]
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap low high
  set left {}
  foreach span $free {
    lassign $span from to
    if {$high <= $from || $low >= $to} { lappend left $span; continue }
    if {$low > $from} { lappend left [list $from $low] }
    if {$high < $to} { lappend left [list $high $to] }
  }
  set free $left
}
set free_length 0.0
foreach span $free { set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}] }
puts [format "moved pins %.3f to %.3f um, %.3f um of it off the %s straps" \
  [lindex $pin_ys 0] [lindex $pin_ys end] $free_length $eco_corridor_layer]

proc free_height {pin_y} {
  global free free_length pin_ys
  set along [expr {($pin_y - [lindex $pin_ys 0]) / ([lindex $pin_ys end] - [lindex $pin_ys 0]) * $free_length}]
  foreach span $free {
    lassign $span from to
    if {$along <= $to - $from} { return [expr {$from + $along}] }
    set along [expr {$along - ($to - $from)}]
  }
  return [lindex $free end 1]
}

proc buffer_names {name count} {
  set names [list eco_${name}_gap]
  for {set index 1} {$index < $count - 1} {incr index} { lappend names eco_${name}_station$index }
  lappend names eco_${name}_band
  return $names
}

set added {}
proc add_repeater {name master x y input_net output_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Base repeaters
# On an output, the buffers from the port back to the first cell that is
# not a buffer, or to a net with loads besides the port's path. On an
# input, every buffer that the port reaches through buffers alone; the
# cells behind them become the port's sinks. Their nets are destroyed.
proc output_chain {port_net} {
  set chain {}
  set net $port_net
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater $driver]} break
    if {[llength [net_loads $net]] > ($net eq $port_net ? 0 : 1)} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $chain $net]
}

proc input_tree {port_net} {
  set buffers {}
  set sinks {}
  set nets [list $port_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks [lrange $nets 1 end]]
}

set removed 0
set moved_ties {}
foreach bterm [moved_ports] {
  set port [$bterm getName]
  set name [safe_name $port]
  set port_net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set band_x [expr {($band_left + $die_right) / 2.0}]

  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [output_chain $port_net] chain source
    foreach buffer $chain {
      set inner [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      if {$inner ne $source} { odb::dbNet_destroy $inner }
      incr removed
    }
    set driver [net_driver $source]
    if {$driver eq ""} { error "$port has no driver" }

    # A tie cell follows its pin into the band.
    if {[string match TIE* [[$driver getMaster] getName]]} {
      if {$source ne $port_net} {
        set output [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        $output disconnect
        $output connect $port_net
        odb::dbNet_destroy $source
      }
      $driver setLocation [expr {[dbu $band_x] - [[$driver getMaster] getWidth] / 2}] [dbu $pin_y]
      lappend moved_ties $driver
      continue
    }

    # The port leaves a net that it shares with other loads.
    if {$source eq $port_net} {
      set port_net [new_net eco_${name}_pin]
      $bterm connect $port_net
    }
    set driver_x [um [lindex [inst_centre $driver] 0]]
    set xs [buffer_xs $driver_x]
    set names [buffer_names $name [llength $xs]]
    set net $source
    foreach x $xs buffer $names {
      set master [expr {$buffer eq [lindex $names end] ? $eco_output_buffer : $eco_station_buffer}]
      set next [expr {$buffer eq [lindex $names end] ? $port_net : [new_net ${buffer}_out]}]
      add_repeater $buffer $master $x [free_height $pin_y] $net $next
      set net $next
    }

  } else {
    lassign [input_tree $port_net] buffers sinks inner_nets
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net $inner_nets {
      odb::dbNet_destroy $net
    }
    if {![llength $sinks]} { error "$port reaches no cell" }
    set sink_x 0.0
    foreach iterm $sinks {
      set sink_x [expr {$sink_x + [um [lindex [inst_centre [$iterm getInst]] 0]] / [llength $sinks]}]
      $iterm disconnect
    }
    set xs [lreverse [buffer_xs $sink_x]]
    set names [lreverse [buffer_names $name [llength $xs]]]
    set net $port_net
    foreach x $xs buffer $names {
      set master [expr {$buffer eq [lindex $names 0] ? $eco_input_buffer : $eco_station_buffer}]
      set next [new_net ${buffer}_out]
      add_repeater $buffer $master $x [free_height $pin_y] $net $next
      set net $next
    }
    foreach iterm $sinks {
      $iterm connect $net
    }
  }
}
puts "repeaters: [llength $added] added, $removed base repeaters removed, [llength $moved_ties] tie cells moved"

legalize_only [concat $added $moved_ties]
global_connect

close_eco_step $out_dir/2_repeaters.odb
report_moved_ports $out_dir/reports/2_repeaters.txt
