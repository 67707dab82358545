# ============================================================================
# utilization.tcl  Partition utilization and plain channel widths
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../flow/settings/floorplan.tcl
source $checks_dir/layout_databases.tcl

# Limits
# Channels without cells are at most 12 um wide at every level.
set channel_limit_um 12.0
set failed 0

proc item {pass text} {
  global failed
  if {!$pass} { set failed 1 }
  puts "[expr {$pass ? "PASS" : "FAIL"}] utilization $text"
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

# Fill and decap cells, which this kit marks as spacers
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]}]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP"}]
}

foreach level {are_lane are_combine are_top} {
  set db [open_level_database $level]
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$db getDbuPerMicron])}]
  set core [box_um [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

  # Cells, taps and macros
  set cell_area 0.0
  set tap_area 0.0
  set cell_boxes {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [box_um [$inst getBBox]]
    if {[$master isBlock]} {
      lappend macro_boxes [list [$inst getName] $box]
      continue
    }
    if {[is_fill $master]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[is_tap $master]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cell_boxes $box
  }

  # Macros and their halos, clipped to the core
  lassign $macro_halo($level) halo_x halo_y
  set blocked_boxes {}
  foreach entry $macro_boxes {
    lassign [lindex $entry 1] x0 y0 x1 y1
    lappend blocked_boxes [list [expr {max($x0 - $halo_x, $core_x0)}] [expr {max($y0 - $halo_y, $core_y0)}] \
                                [expr {min($x1 + $halo_x, $core_x1)}] [expr {min($y1 + $halo_y, $core_y1)}]]
  }
  set blocked 0.0
  set count [llength $blocked_boxes]
  for {set i 0} {$i < $count} {incr i} {
    set blocked [expr {$blocked + [overlap [lindex $blocked_boxes $i] [lindex $blocked_boxes $i]]}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set blocked [expr {$blocked - [overlap [lindex $blocked_boxes $i] [lindex $blocked_boxes $j]]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $blocked)}]
  set figures [format "%.2f%% (cells %.1f um2, taps %.1f um2, core %.1f um2, macros and halos %.1f um2)" \
    $utilization $cell_area $tap_area $core_area $blocked]
  if {[info exists target_utilization($level)]} {
    set target [expr {100.0 * $target_utilization($level)}]
    set tolerance [expr {100.0 * $utilization_tolerance}]
    item [expr {abs($utilization - $target) <= $tolerance}] \
      [format "%-11s %s against %.0f%% +/- %.0f points" $level $figures $target $tolerance]
  } else {
    puts "INFO utilization [format "%-11s %s, no target" $level $figures]"
  }

  # Plain channels
  # The gap on each side of a macro to the nearest macro facing it, or to
  # the core edge, over the span the two share. A gap holding cells is a
  # placement region, not a plain channel.
  set channels {}
  foreach entry $macro_boxes {
    lassign $entry name box
    lassign $box x0 y0 x1 y1
    foreach side {east north west south} {
      switch $side {
        east  { set near $core_x1; set span [list $y0 $y1] }
        west  { set near $core_x0; set span [list $y0 $y1] }
        north { set near $core_y1; set span [list $x0 $x1] }
        south { set near $core_y0; set span [list $x0 $x1] }
      }
      set neighbour "core edge"
      set shared $span
      foreach other $macro_boxes {
        lassign $other other_name other_box
        if {$other_name eq $name} continue
        lassign $other_box ox0 oy0 ox1 oy1
        switch $side {
          east  { set facing [expr {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0}]; set edge $ox0; set other_span [list $oy0 $oy1] }
          west  { set facing [expr {$ox1 <= $x0 && $oy0 < $y1 && $oy1 > $y0}]; set edge $ox1; set other_span [list $oy0 $oy1] }
          north { set facing [expr {$oy0 >= $y1 && $ox0 < $x1 && $ox1 > $x0}]; set edge $oy0; set other_span [list $ox0 $ox1] }
          south { set facing [expr {$oy1 <= $y0 && $ox0 < $x1 && $ox1 > $x0}]; set edge $oy1; set other_span [list $ox0 $ox1] }
        }
        if {!$facing} continue
        set closer [expr {$side in {east north} ? $edge < $near : $edge > $near}]
        if {$closer} {
          set near $edge
          set neighbour $other_name
          set shared [list [expr {max([lindex $span 0], [lindex $other_span 0])}] \
                           [expr {min([lindex $span 1], [lindex $other_span 1])}]]
        }
      }
      switch $side {
        east  { set gap [expr {$near - $x1}]; set region [list $x1 {*}[lindex $shared 0] $near [lindex $shared 1]] }
        west  { set gap [expr {$x0 - $near}]; set region [list $near [lindex $shared 0] $x0 [lindex $shared 1]] }
        north { set gap [expr {$near - $y1}]; set region [list [lindex $shared 0] $y1 [lindex $shared 1] $near] }
        south { set gap [expr {$y0 - $near}]; set region [list [lindex $shared 0] $near [lindex $shared 1] $y0] }
      }
      if {$gap < 1e-6 && $gap > -1e-6} continue

      # Each channel between two macros once
      set key [lsort [list $name $neighbour]]
      if {$neighbour ne "core edge" && [dict exists $channels $key]} continue
      if {$neighbour eq "core edge"} { set key [list $name $side] }
      set cells 0
      foreach cell $cell_boxes {
        if {[overlap $cell $region] > 0.0} { incr cells }
      }
      dict set channels $key [list $gap $cells $side $name $neighbour]
    }
  }
  dict for {key channel} $channels {
    lassign $channel gap cells side name neighbour
    set text [format "%-11s channel %s of %s to %s: %.3f um wide, %d cells" $level $side \
      $name $neighbour $gap $cells]
    if {$gap < 0.0} {
      item 0 "$text, overlapping"
    } elseif {$cells > 0} {
      item 1 "$text, a placement region"
    } else {
      item [expr {$gap <= $channel_limit_um}] "$text (limit $channel_limit_um um)"
    }
  }
  odb::dbDatabase_destroy $db
}

exit $failed
