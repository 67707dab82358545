# ============================================================================
# bump_sources.tcl  Bump feed points of the top on its M7 straps
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../flow/settings/pdn.tcl
source $checks_dir/layout_databases.tcl

set report_dir $check_dir/ir
file mkdir $report_dir

# Bump grid
# Each rail's bumps lie on a 50 um grid centred on the core, the VSS
# columns 25 um east of the VDD columns. A bump lands on a pad of 16 um,
# whose via stack reaches every M7 strap of its rail beneath it, so each
# bump feeds those straps at its own height.
set bump_pitch   50.0
set bump_pad     16.0
set bump_layer   M7
set supply_volts 0.63

# The grid analysis feeds every node inside a square of this side around a
# feed point, so that each point reaches one strap.
set bump_size 1.0

set db [open_level_database are_top]
set block [[$db getChip] getBlock]
set dbu [expr {double([$db getDbuPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# M7 straps of each rail: {x_centre y_low y_high}
foreach net [list $power_net $ground_net] {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} continue
      lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {![llength $straps($net)]} { error "$net has no $bump_layer strap" }
}

# Grid positions centred on the core
proc grid {low high pitch} {
  set count [expr {int(floor(($high - $low) / $pitch)) + 1}]
  set first [expr {($low + $high) / 2.0 - $pitch * ($count - 1) / 2.0}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$first + $i * $pitch}]
  }
  return $positions
}

set half [expr {$bump_pitch / 2.0}]
set columns [grid $core_x0 [expr {$core_x1 - $half}] $bump_pitch]
set rows    [grid $core_y0 $core_y1 $bump_pitch]

set bumps {}
foreach net [list $power_net $ground_net] offset [list 0.0 $half] {
  foreach column $columns {
    set x [expr {$column + $offset}]
    foreach y $rows {
      set fed 0
      foreach strap $straps($net) {
        lassign $strap strap_x low high
        if {$y < $low || $y > $high || abs($strap_x - $x) > $bump_pad / 2.0} continue
        lappend bumps [list $net [format %.3f $strap_x] [format %.3f $y]]
        incr fed
      }
      if {$fed == 0} { error "no $net strap under the bump at $x $y" }
    }
  }
}
set bumps [lsort -real -index 1 [lsort -unique $bumps]]

# Source files for the power grid analysis, one per rail: x, y, size, volts
foreach net [list $power_net $ground_net] volts [list $supply_volts 0.0] {
  set channel [open $report_dir/are_top_bumps_$net.loc w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} { puts $channel "$x, $y, $bump_size, $volts" }
  }
  close $channel
}

# Sign-off feed points as a TOML table
set toml {}
lappend toml "# ============================================================================"
lappend toml "# are_top.power.toml  Bump feed points of the top, generated"
lappend toml "# ============================================================================"
lappend toml "# Written by checks/bump_sources.tcl (make bump-sources) from the top database. Do not edit."
lappend toml "# $bump_pitch um grid per rail, VSS columns offset by $half um, each bump on a $bump_pad um pad"
lappend toml "# that feeds every $bump_layer strap of its rail beneath it."
lappend toml ""
lappend toml "\[power\]"
foreach net [list $power_net $ground_net] {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} { lappend points "\[\"$bump_layer\", $x, $y\]" }
  }
  lappend toml "sources.$net = \["
  lappend toml "  [join $points ",\n  "]"
  lappend toml "\]"
}
set channel [open $report_dir/are_top.power.toml w]
puts $channel [join $toml \n]
close $channel
puts [join $toml \n]
odb::dbDatabase_destroy $db
