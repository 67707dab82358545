# ============================================================================
# sdc_views.tcl  Port and register slack under a flow or resolved SDC
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../flow/settings/platform.tcl

set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set mode      $::env(MODE)
set sdc       $::env(SDC)
set table     $::env(SLACK_TABLE)
set resolved  [info exists ::env(FLOW_TABLE)]
set failed    0

# The top's final files are those of the checked revision.
set revision  [expr {[info exists ::env(TOP_REVISION)] ? $::env(TOP_REVISION) : "are_top"}]
set final_dir $build_dir/[expr {$level eq "are_top" ? $revision : $level}]/final

proc item {pass text} {
  global failed level mode
  if {!$pass} { set failed 1 }
  puts [format "%s sdc_views %-11s %-5s %s" [expr {$pass ? "PASS" : "FAIL"}] $level $mode $text]
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Resolved file as written
if {$resolved} {
  if {![file exists $sdc]} {
    item 0 "file: no resolved SDC at $sdc"
    exit 1
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set sourced [regexp -all -line {^\s*(source|include|read_sdc)\M} $text]
  set outside [regexp -all -line {/opt/} $text]
  item [expr {!$sourced && !$outside}] \
    "file: $sourced lines that read another file, $outside that name /opt, in [file tail $sdc]"
}

# Final database or netlist
# The flow's SDC is read as the flow and the sign-off read it, in openroad on
# the final database: its register search leaves out the SRAMs and the
# partitions there, and only there. The resolved SDC is read by plain sta
# with the netlist.
if {!$resolved} {
  read_db $final_dir/$level.odb
}

# Libraries of both corners
# The SRAM view is typical only and is read into each corner unchanged.
# OpenSTA warns of the second library of that name (1140) and keeps both.
# Some FF cells lack an arc of their SS twin (1111), the same under either
# SDC.
suppress_msg 1111 1140 1212
set block_dirs [expr {[info exists ::env(BLOCK_DIRS)] ? $::env(BLOCK_DIRS) : {}}]
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
  foreach dir $block_dirs {
    set views [glob -nocomplain $dir/*_$corner.lib]
    if {![llength $views]} { error "no $corner timing view in $dir" }
    foreach lib $views {
      read_liberty -corner $corner $lib
    }
  }
}

if {$resolved} {
  read_verilog $final_dir/$level.v
  link_design $level
}
read_spef $final_dir/$level.spef

# Constraints
# The flow's SDC measures its port delays on the built tree. The resolved
# one must stand alone, so a file that it reads is refused and the
# sign-off's procedures must stay undefined.
if {$resolved} {
  proc source {args} { error "source $args refused in a resolved SDC" }
  proc include {args} { error "include $args refused in a resolved SDC" }
} else {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set error [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
set warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $messages]
set first [lindex [split [string trim $messages] \n] 0]
if {$error} {
  set first $message
}
item [expr {!$error && !$warnings}] \
  "read: [file tail $sdc] with $warnings warnings[expr {$error ? ", stopped" : ""}][expr {$first ne "" ? ": $first" : ""}]"
if {$resolved} {
  set helpers [concat [info commands ::at_mean_arrival] [info commands ::mean_clock_arrival] \
    [namespace exists ::clock_arrival]]
  item [expr {$helpers eq "0"}] "read: no procedure of the sign-off's sdc.tcl defined"
}

# Timed pins
# Every port, and every data pin of a register or macro, so that a derate or
# an exception inside the level counts too. An input that reaches no
# endpoint, unused or held by case analysis, is left out: the requireds never
# reach it, so its slack reads as its arrival against a required of zero.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source_pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $source_pin]
  }
}

set timed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni $clock_ports
      && ![llength [get_fanout -from $port -endpoints_only -flat]]} continue
  lappend timed port $name [sta::get_port_pin $port]
}
foreach pin [all_registers -data_pins] {
  lappend timed register [get_full_name $pin] $pin
}

# Worst slack at each pin and corner
# The pin's own slack, over both corners, brings the requireds back to it, so
# that every path there then carries the worst slack through it. The tag of a
# path starts with its index and scene.
set worst {}
set checked 0
set apart {}
foreach {kind name pin} $timed {
  foreach {check side} {setup max hold min} {
    set limit [get_property $pin slack_$side]
    if {$limit eq "INF"} continue
    incr checked
    set least ""
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (SS|FF) } [$path tag] -> scene]} continue
          set slack [$path slack]
          set key [list $kind $name $scene $check]
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
          if {$least eq "" || $slack < $least} {
            set least $slack
          }
        }
        $paths finish
      }
    }
    if {$least eq "" || abs([sta::time_sta_ui $least] - $limit) > 0.01} {
      lappend apart "$name $check"
    }
  }
}
item [expr {$checked > 0 && ![llength $apart]}] \
  "slack read: $checked pin checks, [llength $apart] whose corners miss the pin's own slack[expr {[llength $apart] ? ", such as [lrange $apart 0 2]" : ""}]"

# Slack read against a path search
# The worst data port of each corner and check is searched for again.
foreach scene {SS FF} {
  foreach {check side} {setup max hold min} {
    set found {}
    dict for {key slack} $worst {
      lassign $key kind name corner sort
      if {$kind ne "port" || $corner ne $scene || $sort ne $check || $name in $clock_ports} continue
      if {$found eq "" || $slack < [lindex $found 1]} {
        set found [list $name $slack]
      }
    }
    if {$found eq ""} {
      item 0 "$scene $check: no port has a timed path"
      continue
    }
    lassign $found name slack
    set port [get_ports $name]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction $port -scenes $scene -path_delay $side -group_path_count 1]
    set searched [expr {[llength $ends] ? [[lindex $ends 0] slack] : "none"}]
    set agreed [expr {$searched ne "none" && abs([sta::time_sta_ui [expr {$searched - $slack}]]) < 0.01}]
    item $agreed "$scene $check: worst port $name [ps $slack] ps, path search\
      [expr {$searched eq "none" ? "none" : "[ps $searched] ps"}]"
  }
}

set channel [open $table w]
dict for {key slack} $worst {
  puts $channel [list {*}$key [ps $slack]]
}
close $channel

if {!$resolved} {
  item [expr {[dict size $worst] > 0}] "flow: [dict size $worst] slacks written to [file tail $table]"
  exit $failed
}

# Resolved against flow
# A pin timed under one SDC alone counts as a difference.
set tolerance_ps 0.1
set flow_table $::env(FLOW_TABLE)
if {![file exists $flow_table]} {
  item 0 "compare: no flow slack table at $flow_table"
  exit 1
}
set channel [open $flow_table]
set flow {}
foreach line [split [string trim [read $channel]] \n] {
  dict set flow [lrange $line 0 3] [lindex $line 4]
}
close $channel
set own {}
dict for {key slack} $worst {
  dict set own $key [ps $slack]
}
set keys [lsort -unique [concat [dict keys $flow] [dict keys $own]]]

set report [open [file rootname $table].compare w]
puts $report [format "%-9s %-60s %-5s %-5s %12s %12s %10s" kind pin scene check flow_ps resolved_ps difference]
foreach {kind label} {port ports register "register pins"} {
  foreach scene {SS FF} {
    foreach check {setup hold} {
      set pins 0
      set over 0
      set largest 0.0
      set at ""
      set lowest ""
      foreach key $keys {
        lassign $key sort name corner test
        if {$sort ne $kind || $corner ne $scene || $test ne $check} continue
        incr pins
        set before [expr {[dict exists $flow $key] ? [dict get $flow $key] : "none"}]
        set after [expr {[dict exists $own $key] ? [dict get $own $key] : "none"}]
        if {"none" in [list $before $after]} {
          set difference inf
        } else {
          set difference [expr {abs($after - $before)}]
          if {$name ni $clock_ports && ($lowest eq "" || $after < $lowest)} {
            set lowest $after
          }
        }
        puts $report [format "%-9s %-60s %-5s %-5s %12s %12s %10s" $kind $name $scene $check $before $after $difference]
        if {$difference eq "inf" || $difference > $tolerance_ps} {
          incr over
        }
        if {$largest ne "inf" && ($difference eq "inf" || $difference > $largest)} {
          set largest $difference
          set at " at $name (flow $before, resolved $after)"
        }
      }
      if {$largest ne "inf"} {
        set largest [format %.3f $largest]
      }
      set worst_text ""
      if {$lowest ne ""} {
        set worst_text [format ", worst %s%.3f ps" [expr {$kind eq "port" ? "data port " : ""}] $lowest]
      }
      item [expr {$pins > 0 && !$over}] [format "%s %-5s %s: %d%s, %d beyond %.1f ps, largest difference %s ps%s" \
        $scene $check $label $pins $worst_text $over $tolerance_ps $largest $at]
    }
  }
}
close $report

exit $failed
