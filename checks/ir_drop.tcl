# ============================================================================
# ir_drop.tcl  Static IR drop of one level at SS
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../flow/settings/platform.tcl
source $checks_dir/../flow/settings/pdn.tcl
source $checks_dir/layout_databases.tcl

set level      $::env(LEVEL)
set report_dir $check_dir/ir
file mkdir $report_dir
set_thread_count 1
set failed 0

# Limits
# The 3% static drop per rail is shared as 0.75% inside a partition and
# 2.25% in the top. Every SRAM counts 3 mW at SS.
set supply_volts 0.63
set drop_limit_pct [expr {$level eq "are_top" ? 2.25 : 0.75}]
set sram_mw 3.0

proc item {pass text} {
  global failed level
  if {!$pass} { set failed 1 }
  puts [format "%s ir_drop %-11s %s" [expr {$pass ? "PASS" : "FAIL"}] $level $text]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The workload power below is measured on the routed layout only.
if {$stage ne "final"} {
  item 0 "no workload power of the $stage stage"
  exit 1
}

# No Liberty is read, because every instance's power is set from a table
# below. With the Liberty views loaded, the solver's drops did not follow the
# power set, and the lane's worst drop doubled at the same 17 mW.
read_db [level_database_path $level]
set block [ord::get_db_block]

# Partition copies of the top, found by their block masters
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master eq $sram_master} continue
  lappend partitions [list [$inst getName] $master]
}

# ----------------------------------------------------------------------------
# Power of the level's own instances
# ----------------------------------------------------------------------------

# Every cell draws what the sign-off's power check gave it, from the simulated
# workload's activity at SS with extracted parasitics. A vectorless 0.1
# toggles per cycle would put the lane's cells at four times that power.
# The partitions' workload power comes from runs of their own, since the
# sign-off refuses the locked SRAM adder there. The top's comes from the
# sign-off run of the checked revision.
set signoff_dir [expr {$level eq "are_top" ? "$build_dir/signoff" : "$build_dir/signoff/power_table"}]
if {[info exists ::env(POWER_REPORT_DIR)]} { set signoff_dir $::env(POWER_REPORT_DIR) }
set table_path $signoff_dir/[expr {$level eq "are_top" ? $revision : $level}]/power/instances.tsv
if {![file exists $table_path]} {
  item 0 "no workload power of $level at $table_path"
  exit 1
}
set channel [open $table_path]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set table_watts([lindex $fields 0]) [lindex $fields 5]
}
close $channel
set table_rows [array size table_watts]

# Every SRAM draws 3 mW in place of its row.
set cell_mw 0.0
set srams {}
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne $sram_master} {
    unset -nocomplain table_watts($name)
    continue
  }
  if {![info exists table_watts($name)]} {
    lappend missing $name
    continue
  }
  set watts $table_watts($name)
  unset table_watts($name)
  if {$master eq $sram_master} {
    lappend srams $name
    set watts [expr {$sram_mw * 1e-3}]
  } else {
    set cell_mw [expr {$cell_mw + $watts * 1e3}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# A table of another layout leaves instances without a row, or rows over.
set extra [array names table_watts]
if {[llength $missing] || [llength $extra]} {
  item 0 [format "%s matches no layout of %s: %d instances without a row (%s), %d rows over (%s)" \
    $table_path $level [llength $missing] [lrange $missing 0 2] [llength $extra] [lrange $extra 0 2]]
} else {
  item 1 "workload power of all $table_rows instances from $table_path"
}
if {$failed} { exit 1 }

set level_mw [expr {$cell_mw + [llength $srams] * $sram_mw}]
puts [format "INFO ir_drop %-11s own power %.2f mW: cells %.2f mW at the sign-off workload, %d SRAMs at %.0f mW" \
  $level $level_mw $cell_mw [llength $srams] $sram_mw]

# ----------------------------------------------------------------------------
# Partition loads and bump sources of the top
# ----------------------------------------------------------------------------

# Each partition copy draws the power that its own level's run of this check
# wrote. A partition without one fails the check, as its load would
# otherwise be zero.
set partition_power_dir [expr {[info exists ::env(PARTITION_POWER_DIR)] ? $::env(PARTITION_POWER_DIR) : $report_dir}]
set partition_mw 0.0
foreach entry $partitions {
  lassign $entry name master
  set load_path $partition_power_dir/$master.power
  if {![file exists $load_path]} {
    item 0 "load of $name: no power of $master at $load_path"
    continue
  }
  set channel [open $load_path]
  set load [read $channel]
  close $channel
  set load_mw [dict get $load total_mw]
  set_pdnsim_inst_power -inst $name -power [expr {$load_mw * 1e-3}]
  set partition_mw [expr {$partition_mw + $load_mw}]
  item 1 [format "load of %-9s %6.2f mW: cells %.2f mW at the sign-off workload, %d SRAMs at %.0f mW" \
    $name $load_mw [dict get $load cells_mw] [dict get $load srams] $sram_mw]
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
set expected_mw [expr {$level_mw + $partition_mw}]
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
    "%s: worst drop %.2f mV, %.3f%% of %.2f V (limit %.2f%%), total load %.2f mW" \
    $net [expr {$drop * 1e3}] $drop_pct $supply_volts $drop_limit_pct $total_mw]

  # The solver's load must be the power set above, as an instance left
  # unset draws nothing. It prints three digits, so 0.5% is allowed for
  # rounding.
  item [expr {abs($total_mw - $expected_mw) <= 0.005 * $expected_mw}] [format \
    "%s: solver load %.2f mW against the %.2f mW set" $net $total_mw $expected_mw]
}

# Power of this level for the top's analysis
if {$level ne "are_top"} {
  set channel [open $report_dir/$level.power.[pid] w]
  puts $channel [list srams [llength $srams] cells_mw [format %.3f $cell_mw] total_mw [format %.3f $level_mw]]
  close $channel
  file rename -force $report_dir/$level.power.[pid] $report_dir/$level.power
}

exit $failed
