# ============================================================================
# scan_chains.tcl  Scan chain lengths and inversions traced from netlists
# ============================================================================

# tclsh scan_chains.tcl OUTPUT TOP_NETLIST BLOCK_NETLIST...
source [file join [file dirname [file normalize [info script]]] netlist.tcl]

set output_file [lindex $argv 0]
set top_file    [lindex $argv 1]
set block_files [lrange $argv 2 end]

set top_module    are_top
set chain_count   24
set block_chains  4
set own_chains    4
set chain_blocks  {u_lane0 u_lane1 u_lane2 u_lane3 u_combine}

set problems 0
proc problem {message} {
  puts "PROBLEM $message"
  incr ::problems
}

foreach path [concat $block_files [list $top_file]] {
  read_netlist $path
}
foreach module $modules {
  index_drivers $module
}
if {$top_module ni $modules} {
  puts "PROBLEM $top_file holds no module $top_module"
  exit 1
}

# ----------------------------------------------------------------------------
# Chains inside each hardened block
# ----------------------------------------------------------------------------

set total_flops 0
foreach module $modules {
  if {$module eq $top_module} continue
  set on_chain [dict create]
  for {set index 0} {$index < $block_chains} {incr index} {
    set chain [trace_chain $module $index]
    if {[dict get $chain end] ne "scan_in\[$index\]"} {
      problem "$module chain $index ends at [dict get $chain end] after [dict get $chain length] flops"
    }
    set block_chain($module,$index) [list [dict get $chain length] [dict get $chain inversions]]
    foreach flop [dict get $chain flops] {
      if {[dict exists $on_chain $flop]} { problem "$module: $flop is on two chains" }
      dict set on_chain $flop $index
    }
    puts [format "%-12s chain %d  %5d flops  %5d inversions" $module $index \
      [dict get $chain length] [dict get $chain inversions]]
  }
  set flops [scan_flops $module]
  set missing 0
  foreach flop $flops {
    if {![dict exists $on_chain $flop]} {
      if {$missing < 5} { problem "$module: $flop is on no chain" }
      incr missing
    }
  }
  puts [format "%-12s %5d scan flops, %d on no chain" $module [llength $flops] $missing]
  if {$missing} { problem "$module: $missing scan flops on no chain" }
  set block_flops($module) [llength $flops]
}

# ----------------------------------------------------------------------------
# Chains of the top
# ----------------------------------------------------------------------------

set on_chain [dict create]
set used_blocks [dict create]
set lines {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [trace_chain $top_module $index]
  set length [dict get $chain length]
  set end    [dict get $chain end]
  if {$end ne "scan_in\[$index\]"} {
    problem "$top_module chain $index ends at $end after $length flops"
    set length -1
  }
  foreach flop [dict get $chain flops] {
    if {[dict exists $on_chain $flop]} { problem "$top_module: $flop is on two chains" }
    dict set on_chain $flop $index
  }

  # Chains [3:0] are the top's own, then four to each block in order
  set blocks [dict get $chain blocks]
  if {$index < $own_chains} {
    set expected {}
  } else {
    set block [lindex $chain_blocks [expr {($index - $own_chains) / $block_chains}]]
    set expected [list "$block.[expr {($index - $own_chains) % $block_chains}]"]
  }
  if {$blocks ne $expected} {
    problem "$top_module chain $index passes through {$blocks}, expected {$expected}"
  }
  foreach block $blocks {
    if {[dict exists $used_blocks $block]} { problem "block chain $block used twice" }
    dict set used_blocks $block $index
  }

  set inverted [expr {[dict get $chain inversions] % 2}]
  lappend lines "$index $length $inverted"
  puts [format "%-12s chain %2d  %5d flops  %5d inversions  %s" $top_module $index \
    [dict get $chain length] [dict get $chain inversions] $blocks]
}

# Every scan flop of the design on a chain
set top_flops [scan_flops $top_module]
set missing 0
foreach flop $top_flops {
  if {![dict exists $on_chain $flop]} {
    if {$missing < 5} { problem "$top_module: $flop is on no chain" }
    incr missing
  }
}
if {$missing} { problem "$top_module: $missing scan flops on no chain" }
set design_flops [llength $top_flops]
foreach instance $instances($top_module) {
  set master $cell($top_module,$instance)
  if {[info exists block_flops($master)]} { incr design_flops $block_flops($master) }
}
set chained 0
foreach line $lines {
  if {[lindex $line 1] > 0} { incr chained [lindex $line 1] }
}
puts "scan flops in the design: $design_flops, on chains: $chained"
if {$chained != $design_flops} { problem "$design_flops scan flops, $chained on chains" }

set channel [open $output_file w]
puts $channel [join $lines \n]
close $channel

if {$problems} {
  puts "SCAN-CHAINS FAIL: $problems problems"
  exit 1
}
puts "SCAN-CHAINS PASS"
