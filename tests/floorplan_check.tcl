# ============================================================================
# floorplan_check.tcl  Placed level against floorplan and scan targets
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/floorplan_procs.tcl
set route_settings [expr {[info exists ::env(ROUTE_SETTINGS)] ? $::env(ROUTE_SETTINGS) : "$flow_dir/settings/route.tcl"}]
source $route_settings

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $out_dir/$stage.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$tech getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set partition [expr {$level ne "are_top"}]

set test 0
set failed 0
proc check {passed description} {
  global test failed
  incr test
  if {$passed} {
    puts "ok $test - $description"
  } else {
    puts "not ok $test - $description"
    incr failed
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The specification's limits: partitions to M5, the top to M7.
set layer_limit [dict create are_lane M5 are_combine M5 are_top M7]
dict for {name limit} $layer_limit {
  check [expr {$max_routing_layer($name) eq $limit}] \
    "routing layer limit of $name in the settings is $max_routing_layer($name), limit $limit"
}

set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
check [expr {$highest <= [layer_number [dict get $layer_limit $level]]}] \
  "pins and supply wires of $level stay at or below [dict get $layer_limit $level] (highest M$highest)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and taps over the core less macros and their halos
lassign [expr {[info exists macro_halo($level)] ? $macro_halo($level) : {0 0}}] halo_x halo_y
set cell_area 0.0
set blocked 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / $dbu - $halo_x, [$core xMin] / $dbu)}]
    set y0 [expr {max([$box yMin] / $dbu - $halo_y, [$core yMin] / $dbu)}]
    set x1 [expr {min([$box xMax] / $dbu + $halo_x, [$core xMax] / $dbu)}]
    set y1 [expr {min([$box yMax] / $dbu + $halo_y, [$core yMax] / $dbu)}]
    set blocked [expr {$blocked + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
    continue
  }
  set name [$master getName]
  if {[string match *FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $blocked)}]
if {[info exists target_utilization($level)]} {
  set target $target_utilization($level)
  check [expr {$utilization <= $target && $utilization >= $target - $placement_growth}] \
    [format "utilization %.1f%% within %.0f points under the final layout's %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $placement_growth}] [expr {100 * $target}]]
} else {
  puts [format "# utilization %.1f%%, no target at this level" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macros: orientation, places and halos
# ----------------------------------------------------------------------------

check [expr {[llength $macros] > 0}] "$level holds [llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  check [expr {$orientation in {R0 MY}}] "$name is $orientation, never rotated"

  set box [$inst getBBox]
  if {$partition} {
    # SRAMs stand flush with the north or south core edge, pin edge inward.
    set flush [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}]
    check $flush "$name is flush with the north or south core edge"
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    if {$level eq "are_lane"} {
      set inward [expr {$centre < $core_centre ? "MY" : "R0"}]
      check [expr {$orientation eq $inward}] "$name faces its pins inward ($orientation)"
    }
  }

  # Halo: no row and no cell within it
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] [format "%s keeps its %.3f x %.3f um halo clear (%d rows or cells inside)" \
    $name $halo_x $halo_y $intruders]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edges {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      lappend edges "layer:[[$box getTechLayer] getName]"
    }
  }
  return [lsort -unique $edges]
}

if {$partition} {
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edges [pin_edges $bterm]
    if {[llength $edges] != 2 || "layer:M5" ni $edges || ([lsearch $edges north] < 0 && [lsearch $edges south] < 0)} {
      lappend misplaced "[$bterm getName] $edges"
    }
  }
  check [expr {[llength $misplaced] == 0}] \
    "every signal pin is on M5 on the north or south edge ([llength $misplaced] not) [lrange $misplaced 0 3]"
} else {
  # Streams 00 to 07 and multicast 0, 1 north; the rest of the links south;
  # register port and scan west; clock and reset south.
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^stream(\d\d)_} $name -> stream]} {
      set wanted [expr {[scan $stream %d] < 8 ? "north" : "south"}]
    } elseif {[regexp {^mcast(\d)_} $name -> port]} {
      set wanted [lindex $mcast_centre($port) 0]
    } elseif {[regexp {^(reg_|scan_)} $name]} {
      set wanted west
    } else {
      set wanted south
    }
    if {[lsearch [pin_edges $bterm] $wanted] < 0} { lappend misplaced "$name [pin_edges $bterm]" }
  }
  check [expr {[llength $misplaced] == 0}] \
    "every top pin is on its planned edge ([llength $misplaced] not) [lrange $misplaced 0 3]"

  # The east band for the multicast ECO holds no cell.
  set band [expr {[$die xMax] - round($eco_band_width * $dbu)}]
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[[$inst getBBox] xMax] > $band} { incr inside }
  }
  check [expr {$inside == 0}] "the east ECO band of $eco_band_width um is free of cells ($inside inside)"

  # Signal routing is kept off the band's layers and off the M6 corridor,
  # which runs from the combine's east edge to the band.
  set combine_box [[$block findInst u_combine] getBBox]
  set covered [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] == [$die xMax] && [$box xMin] <= $band && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      dict set covered band_$layer 1
    }
    if {$layer eq $eco_corridor_layer} {
      if {[$box xMin] == [$combine_box xMax]} { dict set covered corridor_west 1 }
      if {[$box xMax] == $band} { dict set covered corridor_east 1 }
    }
  }
  foreach layer $eco_band_layers {
    check [dict exists $covered band_$layer] "signal routing is kept off $layer across the ECO band"
  }
  check [expr {[dict exists $covered corridor_west] && [dict exists $covered corridor_east]}] \
    "an $eco_corridor_layer corridor is kept from the combine to the ECO band"

  # Stream registers stand within 40 um of the lane pins that they feed,
  # multicast registers over the combine, legalization aside.
  set far {}
  foreach entry $partition_row {
    lassign $entry name master
    if {$master ne "are_lane"} continue
    foreach iterm [[$block findInst $name] getITerms] {
      if {![regexp {^in_(flit|valid|credit)} [[$iterm getMTerm] getName]]} continue
      set direction [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
      set pin [$iterm getBBox]
      foreach register [port_registers [$iterm getNet] $direction] {
        set box [$register getBBox]
        set dx [expr {([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0}]
        set dy [expr {([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0}]
        set distance [expr {(abs($dx) + abs($dy)) / $dbu}]
        if {$distance > 40.0} { lappend far "[$register getName] [format %.1f $distance]" }
      }
    }
  }
  check [expr {[llength $far] == 0}] \
    "stream registers stand within 40 um of their lane pins ([llength $far] not) [lrange $far 0 1]"

  set registers {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^mcast\d_} [$bterm getName]]} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
    lappend registers {*}[port_registers [$bterm getNet] $direction]
  }
  set registers [lsort -unique $registers]
  set slack [expr {round(5.0 * $dbu)}]
  set outside {}
  foreach register $registers {
    set box [$register getBBox]
    if {[$box xMin] < [$combine_box xMin] - $slack || [$box xMax] > [$combine_box xMax] + $slack} {
      lappend outside [$register getName]
    }
  }
  check [expr {[llength $registers] > 0 && [llength $outside] == 0}] \
    "[llength $registers] multicast registers stand within 5 um of the combine's span ([llength $outside] not) [lrange $outside 0 1]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# From each scan_in through SI and QN to its scan_out, crossing port and
# repair buffers. A chain must keep to one clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc reachable {net} {
  # Nets reachable from net through non-inverting buffers
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $found} { lappend found $output; lappend queue $output }
    }
  }
  return $found
}

set chain_count $scan_chains($level)
set complete 0
set mixed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $finish eq "NULL" || [$start getNet] eq "NULL"} continue
  set net [$start getNet]
  set length 0
  set clocks {}
  set closed 0
  for {set step 0} {$step < 100000} {incr step} {
    set nets [reachable $net]
    set next ""
    foreach candidate $nets {
      if {[$finish getNet] eq $candidate} { set closed 1 }
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      }
    }
    if {$next eq ""} break
    incr length
    lappend clocks [clock_root [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set clocks [lsort -unique $clocks]
  if {$closed && $length > 0} { incr complete }
  if {[llength $clocks] > 1} { incr mixed }
  puts "# chain $chain: $length flops, clock [join $clocks /], [expr {$closed ? {closed} : {open}}]"
}
check [expr {$complete == $chain_count}] "$complete of $chain_count scan chains run from scan_in to scan_out"
check [expr {$mixed == 0}] "no scan chain crosses clock domains ($mixed do)"

set unchained 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq "NULL"} { incr unchained }
}
check [expr {$unchained == 0}] "every scan flop is on a chain ($unchained are not)"

if {!$partition} {
  # Partition chains pass through the top on scan_in and scan_out [23:4].
  set loose {}
  foreach entry $partition_row {
    set inst [$block findInst [lindex $entry 0]]
    foreach pin {scan_in scan_out} {
      for {set bit 0} {$bit < 4} {incr bit} {
        set iterm [$inst findITerm "$pin\[$bit\]"]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { lappend loose "[lindex $entry 0]/$pin\[$bit\]" }
      }
    }
  }
  check [expr {[llength $loose] == 0}] "partition scan pins are connected ([llength $loose] not) [lrange $loose 0 3]"
}

if {$failed} {
  puts "FLOORPLAN CHECK FAIL: $failed of $test"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $test checks"
