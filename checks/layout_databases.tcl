# ============================================================================
# layout_databases.tcl  Database of each level at the checked stage
# ============================================================================

set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)

# DATABASE_<level> names another database, as the failing cases do.
proc level_database_path {level} {
  global build_dir stage
  if {[info exists ::env(DATABASE_$level)]} {
    return $::env(DATABASE_$level)
  }
  if {$stage eq "final"} {
    return $build_dir/$level/final/$level.odb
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
