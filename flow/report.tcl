# ============================================================================
# report.tcl  Timing, area and cell reports of one checkpoint
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl

set stage $::env(STAGE)
if {$stage eq "final"} {
  read_db $out_dir/final/$level.odb
} else {
  read_db $out_dir/$stage.odb
}
read_timing_views
suppress_message STA 1212

# Clocks are propagated once the tree is built.
set tree_built [expr {$stage eq "final" || [string index $stage 0] >= 6}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)
set prefix $out_dir/reports/${stage}

# Parasitics
# Placement estimates unless PARASITICS is global_route, which times the
# design on a global route with at most ten congestion passes.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "global_route"} {
  set prefix ${prefix}_grt
  source $flow_dir/settings/grt.tcl
  foreach {layers adjustment} $route_adjustment($level) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file ${prefix}_congestion.rpt
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  set prefix ${prefix}_spef
  read_spef $out_dir/final/$level.spef
} else {
  estimate_parasitics -placement
}

# Paths
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
report_checks -path_delay max -scenes SS -group_path_count 200 -format end -digits 1 \
  > ${prefix}_setup_ends.rpt
check_setup -verbose > ${prefix}_check_setup.rpt

# Cells
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set slvt 0
set flavour_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { dict incr flavour_count $flavour }
}

# Utilization: cells and taps over the core less macros and their halos
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set blocked 0.0
lassign [expr {[info exists macro_halo($level)] ? $macro_halo($level) : {0 0}}] halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] / $dbu - $halo_x, [$core xMin] / $dbu)}]
  set y0 [expr {max([$box yMin] / $dbu - $halo_y, [$core yMin] / $dbu)}]
  set x1 [expr {min([$box xMax] / $dbu + $halo_x, [$core xMax] / $dbu)}]
  set y1 [expr {min([$box yMax] / $dbu + $halo_y, [$core yMax] / $dbu)}]
  set blocked [expr {$blocked + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}
set utilization [expr {($cell_area + $tap_area) / ($core_area - $blocked)}]

# Port paths
# Worst delay of each port group at SS, from the pin to its register or
# from the register's clock to the pin, without the outside budget.
set port_groups(are_lane)    {{inputs from *} {outputs to *}}
set port_groups(are_combine) {{inputs from *} {outputs to *}}
set port_groups(are_top) {
  {stream_in       from {stream*_valid stream*_flit[*]}}
  {stream_credit   to   {stream*_credit}}
  {mcast0_out      to   {mcast0_valid mcast0_flit[*]}}
  {mcast1_out      to   {mcast1_valid mcast1_flit[*]}}
  {mcast2_out      to   {mcast2_valid mcast2_flit[*]}}
  {mcast3_out      to   {mcast3_valid mcast3_flit[*]}}
  {mcast_credit    from {mcast*_credit}}
  {register_in     from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  {register_out    to   {reg_ack reg_rdata[*]}}
  {scan_in         from {scan_en scan_in[*]}}
  {scan_out        to   {scan_out[*]}}
}

proc port_path_delays {groups} {
  set lines {}
  foreach group $groups {
    lassign $group name direction patterns
    if {$direction eq "from"} {
      set ports [all_inputs -no_clocks]
      if {$patterns ne "*"} { set ports [get_ports $patterns] }
      set ends [find_timing_paths -from $ports -path_delay max -scenes SS \
        -group_path_count 5000 -endpoint_path_count 1]
    } else {
      set ports [expr {$patterns eq "*" ? [all_outputs] : [get_ports $patterns]}]
      set ends [find_timing_paths -to $ports -path_delay max -scenes SS \
        -group_path_count 5000 -endpoint_path_count 1]
    }
    set worst -1.0
    set worst_path ""
    foreach end $ends {
      set path [$end path]
      # From the input's arrival, or from the launching register's clock
      # pin, so that propagated clock latency is left out
      set start [[$path start_path] arrival]
      set delay [expr {([$end data_arrival_time] - $start) * 1e12}]
      if {$delay > $worst} {
        set worst $delay
        set worst_path "[get_full_name [[$path start_path] pin]] -> [get_full_name [$end pin]]"
      }
    }
    if {$worst_path eq ""} {
      # Held constant in this mode, such as scan_out behind its gate
      lappend lines [format "port_%-14s   none  no path timed in this mode" $name]
    } else {
      lappend lines [format "port_%-14s %6.1f  %s" $name $worst $worst_path]
    }
  }
  return $lines
}
set port_lines [port_path_delays $port_groups($level)]

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set summary [open ${prefix}_summary.txt w]
puts $summary [format "level            %s" $level]
puts $summary [format "stage            %s" $stage]
puts $summary [format "parasitics       %s" $parasitics]
puts $summary [format "setup_wns_ps     %.1f" [expr {min(0.0, $setup_slack)}]]
puts $summary [format "setup_slack_ps   %.1f" $setup_slack]
puts $summary [format "setup_tns_ps     %.1f" $setup_tns]
puts $summary [format "hold_slack_ps    %.1f" $hold_slack]
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "tap_area_um2     %.1f" $tap_area]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "macro_halo_um2   %.1f" $blocked]
puts $summary [format "utilization_pct  %.1f" [expr {100 * $utilization}]]
dict for {flavour count} $flavour_count {
  puts $summary [format "cells_%-10s %d (%.1f%%)" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
foreach line $port_lines {
  puts $summary $line
}
close $summary
puts [exec cat ${prefix}_summary.txt]
