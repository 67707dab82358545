# ============================================================================
# ci_check.tcl  Constraint, macro and supply checks of a placed level
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $out_dir/$stage.odb
read_timing_views

set failures 0
proc result {name passed {detail ""}} {
  global failures
  if {$passed} {
    puts "CHECK $name: ok $detail"
  } else {
    puts "CHECK $name: FAIL $detail"
    incr failures
  }
}

# Constraints
# Object queries are wrapped while the SDC is read, so that a name matching
# nothing is caught even where OpenSTA only warns.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::ci_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::empty_queries "@ $args" }
    return $found
  }]
}
set sdc_error [catch {read_sdc $::env(SDC)} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::ci_$command ::$command
}
result sdc_read [expr {!$sdc_error}] $message
result sdc_matches [expr {[llength $empty_queries] == 0}] [join $empty_queries "; "]

set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
estimate_parasitics -placement

set setup_report $out_dir/reports/ci_check_setup.rpt
check_setup -verbose > $setup_report
set handle [open $setup_report r]
set setup_text [string trim [read $handle]]
close $handle
result check_setup [expr {$setup_text eq ""}] [lindex [split $setup_text "\n"] 0]

# Macros
# Every block is placed and fixed, inside the core, on the manufacturing
# grid, unrotated, and clear of every other block.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend macro_faults "$name rotated ([$inst getOrient])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend macro_faults "$name off the grid" }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros [join $macro_faults {; }]"

set placement_error [catch {check_placement -verbose} message]
result placement [expr {!$placement_error}] $message

# Supplies
# Every instance's supply pins are on their nets, and each net's grid
# reaches every one of them.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {[llength $loose] == 0}] \
  "[llength $loose] unconnected [lrange $loose 0 4]"
foreach net [list VDD VSS] {
  set grid_error [catch {check_power_grid -net $net} message]
  result grid_$net [expr {!$grid_error}] $message
}

if {$failures} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS"
