# ============================================================================
# partition_power.tcl  Partition loads of the top from their workload
# ============================================================================

lassign $argv table_dir output
set sram_master fakeregfile_128x64
set sram_mw     3.0
set model_mw    5.87
set failed 0

set lines {}
lappend lines "# ============================================================================"
lappend lines "# are_top.partition_power.toml  Partition loads of the top, generated"
lappend lines "# ============================================================================"
lappend lines "# Written by checks/partition_power.tcl (make partition-power) from each"
lappend lines "# partition's workload power at SS. Do not edit. Every SRAM counts $sram_mw mW,"
lappend lines "# every other cell its workload power."
lappend lines ""
lappend lines "\[power\]"

foreach level {are_lane are_combine} {
  set path $table_dir/$level/power/instances.tsv
  if {![file exists $path]} {
    puts "FAIL partition_power $level: no workload power at $path"
    exit 1
  }
  set channel [open $path]
  gets $channel
  set cell_mw 0.0
  set srams 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {![string is double -strict $total]} {
      puts "FAIL partition_power $level: unparsed line '$line'"
      exit 1
    }
    if {$master eq $sram_master} {
      incr srams

      # The SRAM's own power holds only with both its clocks running every
      # cycle; a gated SRAM clock would draw less.
      set own_mw [expr {$total * 1e3}]
      set pass [expr {abs($own_mw - $model_mw) <= 0.1}]
      if {!$pass} { set failed 1 }
      puts [format "%s partition_power %-11s SRAM %s %.3f mW of its own (%.2f mW expected)" \
        [expr {$pass ? "PASS" : "FAIL"}] $level $name $own_mw $model_mw]
    } else {
      set cell_mw [expr {$cell_mw + $total * 1e3}]
    }
  }
  close $channel
  if {$srams == 0} {
    puts "FAIL partition_power $level: no $sram_master in $path"
    exit 1
  }
  set load_mw [expr {$cell_mw + $srams * $sram_mw}]
  puts [format "INFO partition_power %-11s %.2f mW: cells %.2f mW, %d SRAMs at %.1f mW" \
    $level $load_mw $cell_mw $srams $sram_mw]
  lappend lines [format "macro_mw.%-11s = %.2f" $level $load_mw]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
exit $failed
