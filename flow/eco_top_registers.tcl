# ============================================================================
# eco_top_registers.tcl  Moved ports' late registers shifted east in leaf
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/settings/eco_top.tcl
source $flow_dir/eco_top_procs.tcl

open_eco_step $out_dir/2_repeaters.odb
set block [ord::get_db_block]

# Registers that miss
# The register of each moved port path under the margin at SS, with the
# cells between it and the path's first ECO buffer, which move with it.
set movers [dict create]
foreach group [moved_port_groups] {
  lassign $group name direction patterns
  set side [expr {$direction eq "from" ? "-from" : "-to"}]
  foreach end [find_timing_paths $side [get_ports $patterns] -path_delay max -scenes SS \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_register_margin_ps] {
    set cells {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[is_eco_cell $inst]} { if {$direction eq "to"} break; set cells {}; continue }
      if {$inst ni $cells} { lappend cells $inst }
    }
    set register [lindex [lmap inst $cells {expr {[is_sequential $inst] ? $inst : [continue]}}] 0]
    if {$register ne ""} { dict set movers [$register getName] [list $register $cells] }
  }
}

# Shift within the leaf
# Each register goes to the east edge of the box of its clock leaf's sinks,
# which keeps its clock wire within the leaf's span, and its cells move by
# the same distance.
set moved {}
dict for {name entry} $movers {
  lassign $entry register cells
  set leaf [[$register findITerm CLK] getNet]
  set east 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { set east [expr {max($east, [[[$iterm getInst] getBBox] xMax])}] }
  }
  set shift [expr {$east - [[$register getBBox] xMax]}]
  if {$shift <= 0} continue
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    lappend moved $inst
  }
  puts [format "%s and %d cells moved %.3f um east, its leaf on %s" $name [expr {[llength $cells] - 1}] \
    [um $shift] [[net_driver $leaf] getName]]
}
puts "registers: [dict size $movers] under the margin, [llength $moved] cells moved"

if {[llength $moved]} {
  legalize_only $moved
}

close_eco_step $out_dir/3_registers.odb
report_moved_ports $out_dir/reports/3_registers.txt
