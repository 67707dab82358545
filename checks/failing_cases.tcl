# ============================================================================
# failing_cases.tcl  Databases that the layout checks must reject
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/layout_databases.tcl

set case_dir $check_dir/cases
file mkdir $case_dir
set case $::env(CASE)

switch $case {

  lane3_east {
    # u_lane3 moved 10 um east into the ECO reserve, which leaves a plain
    # channel of over 12 um beside u_lane2.
    read_db [level_database_path are_top]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [$block findInst u_lane3]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * $dbu}] $y
    write_db $case_dir/are_top_lane3_east.odb
  }

  lane_slvt {
    # Every lane cell that has an SLVT twin is swapped to it.
    read_db [level_database_path are_lane]
    set db [ord::get_db]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    puts "lane_slvt: $swapped cells swapped to SLVT"
    write_db $case_dir/are_lane_slvt.odb
  }

  lane_overfull {
    # One more instance of every second lane cell, half as much cell area
    # again as the outline was sized for
    read_db [level_database_path are_lane]
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[incr seen] % 2} continue
      odb::dbInst_create $block $master overfull_[incr added]
    }
    puts "lane_overfull: $added cells added"
    write_db $case_dir/are_lane_overfull.odb
  }

  default {
    error "unknown case $case"
  }
}
