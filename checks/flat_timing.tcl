# ============================================================================
# flat_timing.tcl  Setup and hold of the flat top, one mode and corner
# ============================================================================

source [file dirname [file normalize [info script]]]/flat_load.tcl

set report_dir $check_dir/flat_timing
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner
set failed 0

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc item {pass text} {
  global failed mode corner
  if {!$pass} { set failed 1 }
  puts [format "%s flat_timing %-5s %s %s" [expr {$pass ? "PASS" : "FAIL"}] $mode $corner $text]
}

# Parasitic annotation
# A driver without loads has no parasitics to read, and an ideal clock net
# is not timed through its wires.
proc timed_driver {name} {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL"} { return 1 }
  if {[sta::is_ideal_clock $pin]} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} { return 0 }
  return [expr {[llength [sta::net_load_pins $net]] > 0}]
}

report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set channel [open $prefix.annotation.rpt]
set missing {}
foreach line [split [read $channel] \n] {
  if {[regexp {^ \S} $line] && [timed_driver [string trim $line]]} {
    lappend missing [string trim $line]
  }
}
close $channel
set examples [expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]
item [expr {![llength $missing]}] "parasitics: [llength $missing] timed drivers not annotated$examples"

# Setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  item [expr {$worst >= 0.0}] [format "%-5s WNS %8s ps  TNS %10s ps  %d violating endpoints" \
    $check [ps [expr {min(0.0, $worst)}]] [ps $total] $violations]
  report_checks -path_delay $side -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $prefix.$check.rpt
}

# Paths across partition edges
# The worst path through each partition's pins, setup and hold
file delete $prefix.crossing.rpt
foreach partition $partitions {
  set edge_pins [get_pins $partition/*]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $edge_pins -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      puts [format "path  %-5s %s %-9s %-5s none" $mode $corner $partition $check]
      continue
    }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    puts [format "path  %-5s %s %-9s %-5s %8s ps  %s -> %s" $mode $corner $partition $check \
      [ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
  }
  report_checks -through $edge_pins -path_delay max -digits 1 >> $prefix.crossing.rpt
}

exit $failed
