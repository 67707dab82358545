# ============================================================================
# fix_procs.tcl  Timing session and findings of the top's fix stage
# ============================================================================

# Session
# Both hold corners and TT, whose clock slew the sign-off limits.
proc open_fix_session {database} {
  global level min_routing_layer max_routing_layer clock_routing_layer_min route_adjustment
  read_db $database
  read_timing_views {SS FF TT}
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
    -clock $clock_routing_layer_min-$max_routing_layer($level)
  foreach {layers adjustment} $route_adjustment($level) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  define_process_corner -ext_model_index 0 X
}

proc read_routed_parasitics {name} {
  global platform_dir out_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/reports/$name.spef
  read_spef $out_dir/reports/$name.spef
}

# Findings
proc worst_endpoints {path_delay scene limit_ps {count 10000}} {
  return [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count $count \
    -endpoint_path_count 1 -slack_max $limit_ps]
}

proc slew_violators {scene limit_ps pins} {
  set over {}
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -scenes $scene $pin
    set line [sta::redirect_string_end]
    set worst 0.0
    foreach {whole late} [regexp -all -inline {[0-9.]+:([0-9.]+)} $line] {
      set worst [expr {max($worst, $late)}]
    }
    if {$worst > $limit_ps} { lappend over [list $pin $worst] }
  }
  return $over
}

proc data_slew_violators {limit_ps} {
  global out_dir
  set_max_transition $limit_ps [current_design]
  set report $out_dir/reports/8_fix_slew.rpt
  report_check_types -max_slew -violators -max_count 1000 > $report
  set handle [open $report r]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $handle
  return [lsort -unique $pins]
}

# Register clock pins
proc clock_sink_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName /]] }
    }
  }
  return $pins
}

proc report_state {label} {
  global fix_clock_slew_limit_ps
  set line $label
  foreach {path_delay scene} {max SS min FF} {
    set worst ""
    foreach end [worst_endpoints $path_delay $scene 1e6 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }
    append line [format " %s %s %.1f ps (%s)" $path_delay $scene {*}$worst]
  }
  puts $line
  report_check_types -max_slew -violators -max_count 20
  set over [slew_violators TT $fix_clock_slew_limit_ps [clock_sink_pins]]
  puts "$label clock pins over $fix_clock_slew_limit_ps ps at TT: [llength $over]"
  return $over
}
