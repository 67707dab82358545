# ============================================================================
# ir_drop.tcl  Static IR drop of one level at SS
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../flow/settings/platform.tcl
source $checks_dir/../flow/settings/pdn.tcl
source $checks_dir/../flow/settings/route.tcl
source $checks_dir/layout_databases.tcl

set level      $::env(LEVEL)
set report_dir $build_dir/laycheck/ir
file mkdir $report_dir
set_thread_count 1
set failed 0

# Limits
# The 3% static drop per rail is shared as 1.0% inside a partition and 2.0%
# in the top. Every SRAM counts 3 mW at SS.
set supply_volts 0.63
set drop_limit_pct [expr {$level eq "are_top" ? 2.0 : 1.0}]
set sram_mw 3.0

proc item {pass text} {
  global failed level
  if {!$pass} { set failed 1 }
  puts [format "%s ir_drop %-11s %s" [expr {$pass ? "PASS" : "FAIL"}] $level $text]
}

# ----------------------------------------------------------------------------
# Design and power at SS
# ----------------------------------------------------------------------------

read_db [level_database_path $level]
set block [ord::get_db_block]

suppress_message STA 1212
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
read_liberty $sram_lib

# Partition copies of the top, found by their block masters, with the
# timing views that the top was built with
set view_folder [expr {$stage eq "final" ? "views" : "abstract"}]
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master eq $sram_master} continue
  lappend partitions [list [$inst getName] $master]
  if {![info exists abstract_read($master)]} {
    read_liberty $build_dir/$master/$view_folder/${master}_SS.lib
    set abstract_read($master) 1
  }
}

if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/$level/final/$level.spef
} else {
  if {[info exists signal_wire_layers($level)]} {
    set_wire_rc -signal -layers $signal_wire_layers($level)
  }
  estimate_parasitics -placement
}

# Cell power is vectorless: 0.1 toggles per cycle at the inputs, propagated.
report_power -digits 4 > $report_dir/${level}_power.rpt
set channel [open $report_dir/${level}_power.rpt]
set power_report [read $channel]
close $channel
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_w]} {
  error "no power totals in $report_dir/${level}_power.rpt"
}
set cell_mw [expr {($total_w - $macro_w) * 1e3}]

# SRAMs at 3 mW each, whatever their Liberty view gives
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
  }
}
set level_mw [expr {$cell_mw + [llength $srams] * $sram_mw}]
puts [format "INFO ir_drop %-11s own power %.2f mW: cells %.2f mW, %d SRAMs at %.0f mW" \
  $level $level_mw $cell_mw [llength $srams] $sram_mw]

# ----------------------------------------------------------------------------
# Partition loads and bump sources of the top
# ----------------------------------------------------------------------------

# The sign-off run's measured power of the partition where it exists, with
# its SRAMs counted at 3 mW, else the partition's own estimate from this
# script. A partition without either fails the check, as its load would
# otherwise be zero.
proc partition_load_mw {master} {
  global sram_mw estimate_dir signoff_dir
  set estimate_path $estimate_dir/$master.power
  set report_path $signoff_dir/$master/report.json
  if {![file exists $estimate_path]} {
    return [list {} "no power estimate of $master at $estimate_path"]
  }
  set estimate [read [set channel [open $estimate_path]]]
  close $channel
  set srams [dict get $estimate srams]
  if {[file exists $report_path]} {
    set text [read [set channel [open $report_path]]]
    close $channel
    if {[regexp {"figures"\s*:\s*\{([^\}]*)\}} $text -> figures]
        && [regexp {"power_mw"\s*:\s*([-+0-9.eE]+)} $figures -> total]} {
      set macros 0.0
      regexp {"macro_power_mw"\s*:\s*([-+0-9.eE]+)} $figures -> macros
      set load [expr {$total - $macros + $srams * $sram_mw}]
      return [list $load "measured by the sign-off workload ($report_path)"]
    }
  }
  return [list [dict get $estimate total_mw] "vectorless estimate ($estimate_path)"]
}

set estimate_dir [expr {[info exists ::env(PARTITION_POWER_DIR)] ? $::env(PARTITION_POWER_DIR) : $report_dir}]
set signoff_dir  [expr {[info exists ::env(POWER_REPORT_DIR)] ? $::env(POWER_REPORT_DIR) : "$build_dir/signoff"}]
set partition_mw 0.0
if {$level eq "are_top"} {
  foreach entry $partitions {
    lassign $entry name master
    lassign [partition_load_mw $master] load origin
    if {$load eq ""} {
      item 0 "load of $name: $origin"
      continue
    }
    set_pdnsim_inst_power -inst $name -power [expr {$load * 1e-3}]
    set partition_mw [expr {$partition_mw + $load}]
    item 1 [format "load of %-9s %6.2f mW, %s" $name $load $origin]
  }
}

# Feed points: the partitions' block pins on M5, the top's generated bumps
foreach net [list $power_net $ground_net] {
  set source_options($net) {}
  if {$level eq "are_top"} {
    set bump_file $report_dir/are_top_bumps_$net.loc
    if {![file exists $bump_file]} { error "no bump file at $bump_file" }
    set source_options($net) [list -vsrc $bump_file]
  }
}

# ----------------------------------------------------------------------------
# Analysis by rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net $power_net -voltage $supply_volts
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
foreach net [list $power_net $ground_net] {
  set command [list analyze_power_grid -net $net {*}$source_options($net) \
    -voltage_file $report_dir/${level}_$net.csv]
  tee -variable result -quiet $command
  puts $result
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $result -> drop]
      || ![regexp {Total power\s*:\s*(\S+)} $result -> total]} {
    item 0 "$net: no result from the analysis"
    continue
  }
  set drop_pct [expr {100.0 * $drop / $supply_volts}]
  set total_mw [expr {$total * 1e3}]
  item [expr {$drop_pct <= $drop_limit_pct}] [format \
    "%s: worst drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%), total load %.2f mW" \
    $net [expr {$drop * 1e3}] $drop_pct $supply_volts $drop_limit_pct $total_mw]

  # The solver's load must hold the partitions' power. It prints three
  # digits, so 0.5% is allowed for rounding.
  if {$level eq "are_top"} {
    item [expr {$total_mw >= 0.995 * $partition_mw}] [format \
      "%s: solver load %.2f mW holds the partitions' %.2f mW" $net $total_mw $partition_mw]
  }
}

# Power of this level for the top's analysis
if {$level ne "are_top"} {
  set channel [open $report_dir/$level.power.[pid] w]
  puts $channel [list srams [llength $srams] total_mw [format %.3f $level_mw]]
  close $channel
  file rename -force $report_dir/$level.power.[pid] $report_dir/$level.power
}

exit $failed
