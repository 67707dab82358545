# ============================================================================
# layout_databases.tcl  Database of each level at the checked stage
# ============================================================================

set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set revision  [expr {[info exists ::env(TOP_REVISION)] ? $::env(TOP_REVISION) : "are_top"}]
set check_dir [expr {[info exists ::env(LAYOUT_CHECK_DIR)] ? $::env(LAYOUT_CHECK_DIR) : "$build_dir/laycheck"}]

# DATABASE_<level> names another database, as the failing cases do. The
# top's final database is that of the checked revision.
proc level_database_path {level} {
  global build_dir stage revision
  if {[info exists ::env(DATABASE_$level)]} {
    return $::env(DATABASE_$level)
  }
  if {$stage eq "final"} {
    set folder [expr {$level eq "are_top" ? $revision : $level}]
    return $build_dir/$folder/final/$level.odb
  }
  return $build_dir/$level/5_place.odb
}

proc open_level_database {level} {
  set path [level_database_path $level]
  if {![file exists $path]} { error "no database of $level at $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}
