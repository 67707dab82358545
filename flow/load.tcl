# ============================================================================
# load.tcl  Common setup for every OpenROAD stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/route.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# Hardened blocks are read from their abstract folders.
set block_dirs [expr {[info exists ::env(BLOCK_DIRS)] ? $::env(BLOCK_DIRS) : {}}]

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lef block_dirs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach dir $block_dirs {
    foreach lef [glob $dir/*.lef] {
      read_lef $lef
    }
  }
}

# Slow and fast corners, with the SRAM's typical view in both
# OpenSTA takes a second library of the same name for the first, so each
# corner reads a copy of the SRAM view renamed after it.
proc sram_view {corner} {
  global sram_lib sram_master out_dir
  set view_dir [file normalize $out_dir/../flow/views]
  file mkdir $view_dir
  set view $view_dir/${sram_master}_$corner.lib
  set source [open $sram_lib r]
  set text [read $source]
  close $source
  regsub "library *\\( *$sram_master *\\)" $text "library (${sram_master}_$corner)" text
  set copy [open $view.[pid] w]
  puts -nonewline $copy $text
  close $copy
  file rename -force $view.[pid] $view
  return $view
}

proc read_timing_views {{corners {SS FF}}} {
  global corner_libs block_dirs platform_dir signal_wire_layers level
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [sram_view $corner]
    foreach dir $block_dirs {
      foreach lib [glob $dir/*_${corner}.lib] {
        read_liberty -corner $corner $lib
      }
    }
  }
  source $platform_dir/setRC.tcl
  if {[info exists signal_wire_layers($level)]} {
    set_wire_rc -signal -layers $signal_wire_layers($level)
  }
}

proc read_constraints {} {
  global dont_use_cells
  read_sdc $::env(SDC)
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
}
