# ============================================================================
# port_slack.tcl  Port group slack of the routed top
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl

read_db [expr {[info exists ::env(PORT_SLACK_DB)] ? $::env(PORT_SLACK_DB) : "$out_dir/final/$level.odb"}]
read_timing_views
suppress_message STA 1212
if {[info exists ::env(PORT_SLACK_SDC)]} {
  set ::env(SDC) $::env(PORT_SLACK_SDC)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(PORT_SLACK_SPEF)] ? $::env(PORT_SLACK_SPEF) : "$out_dir/final/$level.spef"}]

set port_groups {
  {stream_in       from {stream*_valid stream*_flit[*]}}
  {stream_credit   to   {stream*_credit}}
  {mcast0_out      to   {mcast0_valid mcast0_flit[*]}}
  {mcast1_out      to   {mcast1_valid mcast1_flit[*]}}
  {mcast2_out      to   {mcast2_valid mcast2_flit[*]}}
  {mcast3_out      to   {mcast3_valid mcast3_flit[*]}}
  {mcast0_credit   from {mcast0_credit}}
  {mcast1_credit   from {mcast1_credit}}
  {mcast2_credit   from {mcast2_credit}}
  {mcast3_credit   from {mcast3_credit}}
  {register_in     from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  {register_out    to   {reg_ack reg_rdata[*]}}
}

# Worst slack of each group, setup and hold at both corners
set lines [list [format "%-15s %9s %9s %9s %9s  %s" group "setup SS" "setup FF" "hold SS" "hold FF" "worst setup path at SS"]]
foreach group $port_groups {
  lassign $group name direction patterns
  set ports [get_ports $patterns]
  set slacks {}
  set worst_path ""
  foreach {side scene} {max SS max FF min SS min FF} {
    set ends [find_timing_paths -$direction $ports -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $ends]} {
      error "no $side path $direction $patterns"
    }
    set end [lindex $ends 0]
    lappend slacks [format %.1f [sta::time_sta_ui [$end slack]]]
    if {$side eq "max" && $scene eq "SS"} {
      set worst_path "[get_full_name [[[$end path] start_path] pin]] -> [get_full_name [$end pin]]"
    }
  }
  lappend lines [format "%-15s %9s %9s %9s %9s  %s" $name {*}$slacks $worst_path]
}
set report $out_dir/reports/port_slack_[file rootname [file tail $::env(SDC)]].txt
set channel [open $report w]
puts $channel "SDC $::env(SDC), slack in ps"
puts $channel [join $lines \n]
close $channel
puts [exec cat $report]
