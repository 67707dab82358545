# ============================================================================
# eco_top_sizing.tcl  ECO buffers and moved nets' drivers resized
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/settings/eco_top.tcl
source $flow_dir/eco_top_procs.tcl

open_eco_step $out_dir/3_registers.odb
set block [ord::get_db_block]

# Cells that may change
# The ECO's buffers, and the logic cells that drive a moved output's first
# ECO buffer. Registers, clock cells and every other cell are held.
set sizable [dict create]
foreach inst [$block getInsts] {
  if {![is_eco_cell $inst]} continue
  dict set sizable [$inst getName] 1
  if {![string match *_gap [$inst getName]]} continue
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && ![is_sequential $driver] && ![is_eco_cell $driver]} { dict set sizable [$driver getName] 1 }
}
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[dict exists $sizable [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
puts "sizing: [dict size $sizable] cells may be resized, [llength $held] held"

# Sizing alone
# The repair adds no buffer and moves no pin, so that the count of added
# cells stays with the repeater step.
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -max_utilization [expr {$max_utilization($level) * 100}]

foreach inst $held {
  $inst setDoNotTouch 0
}
set resized {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} { lappend resized $inst }
}
puts "sizing: [llength $resized] cells resized"

if {[llength $resized]} {
  legalize_only $resized
}

close_eco_step $out_dir/4_sizing.odb
report_moved_ports $out_dir/reports/4_sizing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/4_sizing_electrical.rpt
