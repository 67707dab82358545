# ============================================================================
# eco_top_route.tcl  Detailed route of the nets that the ECO changed
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/eco_top.tcl
source $flow_dir/eco_top_procs.tcl

read_db $out_dir/5_hold.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
set block [ord::get_db_block]

# Wires of the changed nets
# Every other net keeps its wires, and the router routes the changed ones
# on the guides of the steps' incremental global routes.
set changed [changed_nets $::env(BASE_DB)]
set cleared 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "route: [llength $changed] nets changed since the base, $cleared of them had wires"

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
# The router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the ECO did not touch. That net loses its wires
# as well, and the route runs again. The error's Tcl message holds only its
# code, so the pins are read from the router's captured output.
proc nets_named_in {output} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
  }
  return $nets
}

for {set attempt 0} 1 {incr attempt} {
  set route_output ""
  set command [list detailed_route -droute_end_iter $eco_droute_end_iteration \
    -output_drc $out_dir/reports/6_route_drc.rpt -output_maze $out_dir/reports/6_route_maze.log \
    -save_guide_updates -verbose 1]
  set failed [catch {tee -variable route_output $command} message]
  if {!$failed} break
  set nets [nets_named_in $route_output]
  if {![string match *DRT-1231* $message] || ![llength $nets] || $attempt >= $eco_droute_retries} { error $message }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "route attempt $attempt stopped on [join [lmap net $nets {$net getName}] {, }]: their wires removed"
}
check_antennas -report_file $out_dir/reports/6_route_antenna.rpt

write_db $out_dir/6_route.odb
