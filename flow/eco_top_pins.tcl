# ============================================================================
# eco_top_pins.tcl  ECO reserve lifted and multicast pins moved east
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/settings/eco_top.tcl
source $flow_dir/eco_top_procs.tcl

read_db $::env(BASE_DB)
set block [ord::get_db_block]
lassign [die_box] die_left die_bottom die_right die_top
set band_left [expr {$die_right - $eco_band_width}]
set combine_right [um [[[$block findInst u_combine] getBBox] xMax]]

# ECO reserve
# The band's soft placement blockage and the M6 and M7 obstructions of the
# band and the corridor go for every net, since a router cannot keep an
# obstruction for some nets only.
set lifted 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni [concat $eco_band_layers $eco_corridor_layer] || [um [$box xMin]] < $combine_right - 1e-3} continue
  puts [format "obstruction on %s lifted: %.3f %.3f %.3f %.3f" $layer \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  odb::dbObstruction_destroy $obstruction
  incr lifted
}
if {$lifted == 0} { error "no obstruction of the ECO reserve found" }

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] < $band_left - 1e-3} continue
  puts [format "band blockage lifted: %.3f %.3f %.3f %.3f" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  odb::dbBlockage_destroy $blockage
}

# Moved multicast pins
# From south to north: valid, flit[0] to flit[127], credit.
foreach port [lsort [array names moved_mcast_pins]] {
  lassign $moved_mcast_pins($port) edge centre pitch layer
  set ports [list mcast${port}_valid]
  for {set bit 0} {$bit < 128} {incr bit} { lappend ports "mcast${port}_flit\[$bit\]" }
  lappend ports mcast${port}_credit
  place_pin_run $ports $edge $centre $pitch $layer
  set first [[$block findBTerm [lindex $ports 0]] getBBox]
  set last  [[$block findBTerm [lindex $ports end]] getBBox]
  puts [format "mcast%s: %d pins on the %s edge on %s, %.3f to %.3f um" $port [llength $ports] $edge $layer \
    [um [expr {([$first yMin] + [$first yMax]) / 2}]] [um [expr {([$last yMin] + [$last yMax]) / 2}]]]
}

write_db $out_dir/1_pins.odb
