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
# buffers stand in one cell row (stage rows, below), so that the stages
# between gaps run straight on the partitions' M6, which the base's nets
# leave free over the partitions. Set in a column beside the register, or all of them within the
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
  # A register in the channel north or south of the partitions has its
  # first buffer in the next gap toward the band.
  if {$home eq ""} {
    foreach gap $gaps {
      if {[lindex $gap 0] >= $register_x && [lindex $gap 0] < $band_left - 1e-3} { set home $gap; break }
    }
  }
  if {$home eq ""} { error "no gap with rows between $register_x um and the band" }
  set xs [list [expr {[lindex $home 1] - $eco_station_inset_um}]]
  foreach gap $gaps {
    lassign $gap left right
    if {$left <= [lindex $xs 0] || $left >= $band_left - 1e-3} continue
    set station [expr {$right - $eco_station_inset_um}]
    if {$station - [lindex $xs end] > $eco_station_spacing_um} { lappend xs $station }
  }
  lappend xs [expr {($band_left + [lindex [die_box] 2]) / 2.0}]
  return $xs
}

# M6 strap pairs
# The stages between gaps run on M6, which the base's nets leave free over
# the partitions between the grid's strap pairs. Each pair is widened by the
# clearance that a stage's wire keeps from it.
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

# Stage rows
# A stage runs at its buffers' height. Where the legalizer set two or three
# buffers in one cell row, or a buffer beside a strap pair, the detailed
# route ran their stages on adjacent M6 tracks for the whole 225 um from the
# last gap to the band, which raised a stage's load from about 25 fF to
# about 61 fF and its band buffer's input slew over the limit. So every
# moved net gets a cell row of its own in the last gap before the band, one
# whose largest part off the strap pairs holds at least the stage's width
# of free height, and all its buffers stand in that row. Rows are given in
# the order of the pins; the rows with the least free height are left over.
proc free_part {low high} {
  set parts [list [list $low $high]]
  foreach strap $::straps {
    lassign $strap from to
    set left {}
    foreach part $parts {
      lassign $part a b
      if {$to <= $a || $from >= $b} { lappend left $part; continue }
      if {$from > $a} { lappend left [list $a $from] }
      if {$to < $b} { lappend left [list $to $b] }
    }
    set parts $left
  }
  set best 0.0
  foreach part $parts { set best [expr {max($best, [lindex $part 1] - [lindex $part 0])}] }
  return $best
}

set gap_row_cache [dict create]
proc gap_rows {gap} {
  if {[dict exists $::gap_row_cache $gap]} { return [dict get $::gap_row_cache $gap] }
  lassign $gap left right
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {abs([um [$box xMin]] - $left) > 1e-3 || abs([um [$box xMax]] - $right) > 1e-3} continue
    lappend rows [list [um [$box yMin]] $row]
  }
  dict set ::gap_row_cache $gap [lsort -real -index 0 $rows]
  return [dict get $::gap_row_cache $gap]
}

proc row_at {gap y} {
  foreach entry [gap_rows $gap] {
    lassign $entry low row
    if {$y >= $low - 1e-3 && $y < [um [[$row getBBox] yMax]] - 1e-3} { return $row }
  }
  error "no row of the gap $gap at $y um"
}

proc is_tie_output {bterm} {
  if {[$bterm getIoType] ne "OUTPUT"} { return 0 }
  lassign [output_chain [$bterm getNet]] chain source
  set driver [net_driver $source]
  return [expr {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]}]
}

proc assign_stage_rows {} {
  global gaps band_left eco_stage_free_um
  set stage_gap [lindex [lmap gap $gaps {expr {[lindex $gap 0] < $band_left - 1e-3 ? $gap : [continue]}}] end]
  set usable {}
  foreach entry [gap_rows $stage_gap] {
    lassign $entry low row
    set free [free_part $low [um [[$row getBBox] yMax]]]
    if {$free >= $eco_stage_free_um - 1e-6} { lappend usable [list $low $free] }
  }
  set ports {}
  foreach bterm [moved_ports] {
    if {[is_tie_output $bterm]} continue
    set box [$bterm getBBox]
    lappend ports [list [$bterm getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set ports [lsort -real -index 1 $ports]
  if {[llength $usable] < [llength $ports]} {
    error "[llength $usable] rows of the gap $stage_gap hold $eco_stage_free_um um off the straps, for [llength $ports] stages"
  }
  set spare [expr {[llength $usable] - [llength $ports]}]
  set kept [lsort -real -index 0 [lrange [lsort -real -decreasing -index 1 $usable] 0 end-$spare]]
  set rows [dict create]
  foreach port $ports entry $kept {
    dict set rows [lindex $port 0] [lindex $entry 0]
  }
  puts [format "stage rows: %d moved nets in %d of %d rows of the gap at %.3f um with %.3f um off the %s straps" \
    [llength $ports] [llength $ports] [llength [gap_rows $stage_gap]] [lindex $stage_gap 0] $eco_stage_free_um \
    $::eco_corridor_layer]
  return $rows
}

# Free places in a row
# Each new cell takes the free place in its row nearest its aim, with one
# site kept free on each side for pin access, and room for the widest ECO
# buffer where the row has it, so that the sizing step can resize it in
# place. Where the base's cells leave no room for the buffer itself, a
# narrower buffer of the fallback list takes its place: the stage's far end
# slew is set by its wire, not by its driver (section 6 of the ECO record).
set occupied [dict create]
proc row_key {row} {
  return [[$row getBBox] yMin],[[$row getBBox] xMin]
}

proc index_placed {rows skip} {
  global occupied
  set row_height [expr {[[[lindex $rows 0] getBBox] yMax] - [[[lindex $rows 0] getBBox] yMin]}]
  set by_height [dict create]
  foreach row $rows { dict lappend by_height [[$row getBBox] yMin] $row }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict for {height same} $by_height {
      if {$height >= [$box yMax] || $height + $row_height <= [$box yMin]} continue
      foreach row $same {
        set row_box [$row getBBox]
        if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        dict lappend occupied [row_key $row] [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The free place of the given room nearest the aim, or "" where none is
proc free_place {row room aim} {
  global occupied
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied [row_key $row]] ? [dict get $occupied [row_key $row]] : {}}]]
  set best ""
  set from [$row_box xMin]
  foreach span [concat $taken [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span low high
    set first [expr {[$row_box xMin] + (($from - [$row_box xMin] + $site - 1) / $site) * $site}]
    set last [expr {[$row_box xMin] + (($low - $room - [$row_box xMin]) / $site) * $site}]
    if {$last >= $first} {
      set at [expr {[$row_box xMin] + round(double($aim - [$row_box xMin]) / $site) * $site}]
      set at [expr {min(max($at, $first), $last)}]
      if {$best eq "" || abs($at - $aim) < abs($best - $aim)} { set best $at }
    }
    set from [expr {max($from, $high)}]
  }
  return $best
}

set narrowed {}
proc place_in_row {inst aim_x row} {
  global occupied eco_station_buffer eco_fallback_buffers
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set widest [[[ord::get_db] findMaster $eco_station_buffer] getWidth]
  set masters [list [[$inst getMaster] getName]]
  if {[is_repeater $inst]} {
    set width [[$inst getMaster] getWidth]
    foreach name $eco_fallback_buffers {
      if {[[[ord::get_db] findMaster $name] getWidth] < $width} { lappend masters $name }
    }
  }
  set best ""
  foreach name $masters {
    set width [[[ord::get_db] findMaster $name] getWidth]
    foreach room [lsort -unique -integer -decreasing [list [expr {max($width, $widest) + 2 * $site}] [expr {$width + 2 * $site}]]] {
      set best [free_place $row $room [expr {[dbu $aim_x] - $room / 2}]]
      if {$best ne ""} break
    }
    if {$best ne ""} break
  }
  # Abutting its neighbours, widest first
  if {$best eq ""} {
    foreach name $masters {
      set room [expr {[[[ord::get_db] findMaster $name] getWidth] + 2 * $site}]
      set best [free_place $row [expr {$room - 2 * $site}] [expr {[dbu $aim_x] - $room / 2}]]
      if {$best ne ""} { set best [expr {$best - $site}]; break }
    }
  }
  if {$best eq ""} { return 0 }
  if {$name ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $name]
    lappend ::narrowed [$inst getName]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$best + $site}] [$row_box yMin]
  $inst setPlacementStatus PLACED
  dict lappend occupied [row_key $row] [list $best [expr {$best + $room}]]
  return 1
}

# A cell whose row is full to the last site takes the nearest row of its gap
# that has room, and its stage then may share a row with another.
set displaced {}
proc place_near_row {inst aim_x row} {
  if {[place_in_row $inst $aim_x $row]} return
  set box [$row getBBox]
  set others {}
  foreach other [[ord::get_db_block] getRows] {
    set other_box [$other getBBox]
    if {[$other_box xMin] != [$box xMin] || [$other_box xMax] != [$box xMax] || $other eq $row} continue
    lappend others [list [expr {abs([$other_box yMin] - [$box yMin])}] $other]
  }
  foreach entry [lsort -integer -index 0 $others] {
    if {[place_in_row $inst $aim_x [lindex $entry 1]]} {
      lappend ::displaced "[$inst getName] [format %.2f [um [$box yMin]]]->[format %.2f [um [[[lindex $entry 1] getBBox] yMin]]]"
      return
    }
  }
  error "no room for [$inst getName] in any row of its gap"
}

proc buffer_names {name count} {
  set names [list eco_${name}_gap]
  for {set index 1} {$index < $count - 1} {incr index} { lappend names eco_${name}_station$index }
  lappend names eco_${name}_band
  return $names
}

# New cells are placed in their rows once every base repeater is gone.
set added {}
set aims {}
proc add_repeater {name master x y input_net output_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::added $inst
  lappend ::aims [list $inst $x $y]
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

set stage_rows [assign_stage_rows]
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
      lappend moved_ties $driver
      lappend aims [list $driver $band_x $pin_y]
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
      add_repeater $buffer $master $x [dict get $stage_rows $port] $net $next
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
      add_repeater $buffer $master $x [dict get $stage_rows $port] $net $next
      set net $next
    }
    foreach iterm $sinks {
      $iterm connect $net
    }
  }
}
puts "repeaters: [llength $added] added, $removed base repeaters removed, [llength $moved_ties] tie cells moved"

# Each new cell and moved tie cell in the row at its height in its gap or
# the band, at the free place nearest its aim
set new_cells [dict create]
foreach aim $aims { dict set new_cells [[lindex $aim 0] getName] 1 }
set aim_rows {}
foreach aim $aims {
  lassign $aim inst x y
  set gap [gap_of $x]
  if {$gap eq ""} { error "[$inst getName] aims at $x um, in no gap with rows" }
  lappend aim_rows [list $inst $x [row_at $gap $y]]
}
index_placed [lsort -unique [lmap entry $aim_rows {lindex $entry 2}]] $new_cells
foreach entry $aim_rows {
  place_near_row {*}$entry
}
puts "narrower buffers where the row had no room: [llength $narrowed] ([join $narrowed { }])"
puts "cells in another row, their own full: [llength $displaced] ([join $displaced {, }])"

set placed_at [dict create]
foreach entry $aim_rows {
  dict set placed_at [[lindex $entry 0] getName] [[lindex $entry 0] getLocation]
}
legalize_only [concat $added $moved_ties]
set off_row 0
foreach entry $aim_rows {
  lassign $entry inst
  if {[$inst getLocation] ne [dict get $placed_at [$inst getName]]} { incr off_row }
}
puts "legalizer: $off_row of [llength $aim_rows] new or moved cells moved"
global_connect

close_eco_step $out_dir/2_repeaters.odb
report_moved_ports $out_dir/reports/2_repeaters.txt
