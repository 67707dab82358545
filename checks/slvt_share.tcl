# ============================================================================
# slvt_share.tcl  SLVT share of cells by level and placed copy
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/layout_databases.tcl

# Limit: SLVT at most 35% of the cells, counted by instances
set slvt_limit_pct 35.0
set failed 0

proc item {pass text} {
  global failed
  if {!$pass} { set failed 1 }
  puts "[expr {$pass ? "PASS" : "FAIL"}] slvt_share $text"
}

proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Count and area of logic cells and of their SLVT part. Fill, decap and
# taps are left out.
foreach level {are_lane are_combine are_top} {
  set db [open_level_database $level]
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$db getDbuPerMicron])}]
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  set count($level) [list $cells $slvt $area $slvt_area]

  # Placed copies of each partition
  if {$level eq "are_top"} {
    set copies [dict create are_top 1]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { dict incr copies [[$inst getMaster] getName] }
    }
  }
  odb::dbDatabase_destroy $db
}

# Overall: the top's own cells and every placed partition copy
set total [list 0 0 0.0 0.0]
foreach level {are_lane are_combine are_top} {
  set weight [dict get $copies $level]
  set summed {}
  foreach value $count($level) sum $total {
    lappend summed [expr {$sum + $weight * $value}]
  }
  set total $summed
}
set count(overall) $total

foreach level {are_lane are_combine are_top overall} {
  lassign $count($level) cells slvt area slvt_area
  set label [expr {$level eq "overall" ? "overall ([dict get $copies are_lane] lanes)" : $level}]
  item [expr {$cells > 0 && [share $slvt $cells] <= $slvt_limit_pct}] [format \
    "%-18s %5.1f%% of %d cells (limit %.0f%%), %.1f%% of %.1f um2 cell area" \
    $label [share $slvt $cells] $cells $slvt_limit_pct [share $slvt_area $area] $area]
}

exit $failed
