# ============================================================================
# pdn.tcl  Power grid of a partition or of the top
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/floorplan.tcl

read_db $out_dir/3_floorplan.odb

# Supply connections
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

if {$level ne "are_top"} {

  # ==========================================================================
  # Partition grid
  # ==========================================================================

  # Rails and M5 straps; the straps are the partition's supply pins.
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # SRAM grid
  # The core's M5 straps run on over each SRAM and drop onto its M4 rails.
  lassign $macro_halo($level) halo_x halo_y
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}

} else {

  # ==========================================================================
  # Top grid
  # ==========================================================================

  # Rails and M5 straps in the channels and regions, M6/M7 straps over the
  # whole strip. pdngen cannot stack a rail's vias straight up to M6, so the
  # channels keep short M5 straps between them.
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

  # Partition grid
  # Each partition's M5 supply pins are joined from the M6 straps above them.
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [[$inst getMaster] getName] }
  }
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $blocks]
  add_pdn_connect -grid partitions -layers {M5 M6}
}

pdngen

if {$level eq "are_top"} {

  # ECO reserve
  # Signal routing is kept off M6 and M7 across the east band and off an M6
  # corridor at mid-height that joins it from the combine's east gap. These
  # obstructions are drawn after the grid because pdngen leaves out every
  # strap under one, even with -except_pg; the routers keep to them.
  set block [ord::get_db_block]
  set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  set die_bottom [expr {[$die yMin] / $dbu}]
  set die_right  [expr {[$die xMax] / $dbu}]
  set die_top    [expr {[$die yMax] / $dbu}]
  set band_left  [expr {$die_right - $eco_band_width}]
  foreach layer $eco_band_layers {
    create_obstruction -region [list $band_left $die_bottom $die_right $die_top] -layer $layer -except_pg
  }

  # The corridor starts east of the combine's east gap, whose own cells
  # need M6 there: over the gap, a net of the clean run's route shorted to it.
  set combine_right [[[$block findInst u_combine] getBBox] xMax]
  set corridor_left $band_left
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set left [[$inst getBBox] xMin]
    if {$left > $combine_right} { set corridor_left [expr {min($corridor_left, $left / $dbu)}] }
  }
  set middle [expr {($die_bottom + $die_top) / 2.0}]
  create_obstruction -layer $eco_corridor_layer -except_pg -region [list $corridor_left \
    [expr {$middle - $eco_corridor_height / 2.0}] $band_left [expr {$middle + $eco_corridor_height / 2.0}]]
}

# Every supply pin must reach the grid; cells are not placed yet.
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

write_db $out_dir/4_pdn.odb
