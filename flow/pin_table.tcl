# ============================================================================
# pin_table.tcl  Pin plan of a top database as a table
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Pin runs
# A run is the pins of one interface: a stream or multicast port, the
# register port, the test port, or a single pin.
proc run_name {pin} {
  if {[regexp {^(stream[0-9]+|mcast[0-9]+|reg|scan)_} $pin -> prefix]} {
    return [expr {$prefix in {reg scan} ? "${prefix}_*" : $prefix}]
  }
  return $pin
}

# Edge, layer and position along the edge, in um from the die's west
# corner on the north and south edges and from its south corner on the west
# and east edges
proc pin_place {bterm} {
  global die dbu
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= [$die yMax]} { return [list north $layer [expr {($x - [$die xMin]) / $dbu}]] }
  if {[$box yMin] <= [$die yMin]} { return [list south $layer [expr {($x - [$die xMin]) / $dbu}]] }
  if {[$box xMin] <= [$die xMin]} { return [list west $layer [expr {($y - [$die yMin]) / $dbu}]] }
  return [list east $layer [expr {($y - [$die yMin]) / $dbu}]]
}

proc collect_runs {block} {
  set runs [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [string map {\\ {}} [$bterm getName]]
    dict lappend runs [run_name $name] [list $name {*}[pin_place $bterm]]
  }
  return $runs
}

# Order of each bus in a run along the edge
proc bit_order {pins} {
  set buses [dict create]
  foreach pin $pins {
    if {[regexp {^(.+)\[([0-9]+)\]$} [lindex $pin 0] -> bus bit]} { dict lappend buses $bus [list $bit [lindex $pin 3]] }
  }
  if {![dict size $buses]} { return "" }
  set orders {}
  dict for {bus bits} $buses {
    set places [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    if {$places eq [lsort -real -increasing $places]} {
      lappend orders ascending
    } elseif {$places eq [lsort -real -decreasing $places]} {
      lappend orders descending
    } else {
      lappend orders mixed
    }
  }
  return [join [lsort -unique $orders] ", "]
}

# One row a run: edge, layer, the pins at the low and high ends, the order
# of its buses, span and pitch. A run whose pitch varies gives its average.
proc run_row {run pins} {
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set sorted [lsort -real -index 3 $pins]
  set low [lindex $sorted 0 3]
  set high [lindex $sorted end 3]
  set steps {}
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lappend steps [expr {[lindex $sorted $index 3] - [lindex $sorted [expr {$index - 1}] 3]}]
  }
  if {![llength $steps]} {
    set pitch ""
  } elseif {[tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] < 0.001} {
    set pitch [format %.3f [lindex $steps 0]]
  } else {
    set pitch [format "%.3f average" [expr {($high - $low) / [llength $steps]}]]
  }
  set span [expr {[llength $pins] > 1 ? [format "%.3f to %.3f" $low $high] : [format %.3f $low]}]
  return [list $run [llength $pins] [join $edges ", "] [join $layers ", "] \
    [lindex $sorted 0 0] [lindex $sorted end 0] [bit_order $pins] $span $pitch]
}

set rows {}
dict for {run pins} [collect_runs $block] {
  lappend rows [run_row $run $pins]
}

# Against a base database, only the runs that differ from it
if {[info exists ::env(PIN_BASE_DB)]} {
  set base [odb::dbDatabase_create]
  odb::read_db $base $::env(PIN_BASE_DB)
  set base_rows {}
  dict for {run pins} [collect_runs [[$base getChip] getBlock]] {
    lappend base_rows [run_row $run $pins]
  }
  set rows [lmap row $rows {expr {$row in $base_rows ? [continue] : $row}}]
}
set rows [lsort -dictionary -index 0 $rows]

# Table
set header {Pins Count Edge Layer "Low end" "High end" "Bit order" "Span (um)" "Pitch (um)"}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
  return [string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]]
}
set lines [list $rule [table_line $header $widths] $rule]
foreach row $rows {
  lappend lines [table_line $row $widths]
}
lappend lines $rule

set channel [open $::env(PIN_TABLE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
