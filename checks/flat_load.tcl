# ============================================================================
# flat_load.tcl  Flat session of the top with partition netlists
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../flow/settings/platform.tcl

set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set revision  [expr {[info exists ::env(TOP_REVISION)] ? $::env(TOP_REVISION) : "are_top"}]
set check_dir [expr {[info exists ::env(LAYOUT_CHECK_DIR)] ? $::env(LAYOUT_CHECK_DIR) : "$build_dir/laycheck"}]

# Views of each level
# The final netlist and extracted SPEF, the top's from the folder of the
# checked revision, or at placement the netlist and estimated parasitics
# written from the placed database.
proc level_view {level suffix} {
  global build_dir stage revision check_dir
  if {$stage eq "final"} {
    set folder [expr {$level eq "are_top" ? $revision : $level}]
    set path $build_dir/$folder/final/$level.$suffix
  } else {
    set path $check_dir/views/$level.$suffix
  }
  if {![file exists $path]} { error "no $suffix view of $level at $path" }
  return $path
}

# Libraries of one corner
# The SRAM view is typical only and is read unchanged at either corner.
suppress_msg 1212
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_liberty $sram_lib

# Netlists linked under the top
foreach level {are_lane are_combine are_top} {
  read_verilog [level_view $level v]
}
link_design are_top

# Parasitics
# Each partition copy takes its own level's SPEF under its instance path.
# The top's SPEF comes joined to the partitions' port nets, because the
# timer keys a net's parasitics on its highest net.
set partitions {}
foreach inst [get_cells -filter "ref_name == are_lane || ref_name == are_combine"] {
  set name [get_full_name $inst]
  read_spef -path $name [level_view [get_property $inst ref_name] spef]
  lappend partitions $name
}
if {![llength $partitions]} { error "no partition under the top" }
set stitched_spef $check_dir/flat/are_top_$stage.spef
if {![file exists $stitched_spef]} { error "no stitched top SPEF at $stitched_spef" }
read_spef $stitched_spef

# Constraints
# The clocks are propagated once the trees are built, and the SDC then
# measures port delays from the registers' mean arrival.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$revision.$mode.sdc"}]
read_sdc $sdc
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# The top's SDC names no SRAM, so the partitions' 10% derate on the SRAM's
# typical-only view is set here as in their own constraints.
set sram_cells [get_lib_cells */$sram_master]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
