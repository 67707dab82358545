# ============================================================================
# clock_balance.tcl  Delay balance of the top's clock leaves
# ============================================================================

proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc pin_arrival_ps {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [expr {[dict get $times core_clk SS] * 1e12}]
}

proc partition_arrival_ps {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  return [expr {[pin_arrival_ps [$inst getName]/core_clk] + $::partition_insertion_ps($master,SS)}]
}

proc insert_delay {head_inst} {
  global delay_buffer
  set block [ord::get_db_block]
  set input [$head_inst findITerm A]
  if {$input eq "NULL"} { set input [$head_inst findITerm CLK] }
  set net [$input getNet]
  set count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
  lassign [$head_inst getLocation] x y
  $input disconnect
  set buffer [add_buffer clock_delay_$count $delay_buffer $x $y $net]
  $input connect [[$buffer findITerm Y] getNet]
  return $buffer
}

proc delay_count {gap} {
  global balance_tolerance_ps delay_step_ps
  if {$gap <= $balance_tolerance_ps} { return 0 }
  return [expr {int(floor($gap / $delay_step_ps))}]
}

proc leaf_cells {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match BUF* $master]} {
      if {[string match clock_trunk_* [$inst getName]] || [string match clock_delay_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set sinks {}
    set mixed 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {![$iterm isClocked] || [[$sink getMaster] isBlock] || ![[$sink getMaster] isSequential]
          || [string match ICG* [[$sink getMaster] getName]]} {
        set mixed 1
        continue
      }
      lappend sinks "[$sink getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $sinks]} { lappend leaves [list $inst $sinks $mixed] }
  }
  return $leaves
}

# A buffer that drives registers and further tree cells is not delayed at
# its input, which would delay the cells behind it as well. Its registers
# move behind a delay buffer of their own, at their centre, which becomes
# their leaf and keeps a name of its own, so that later passes take it for
# a leaf.
proc split_leaf {driver sinks} {
  global delay_buffer
  set block [ord::get_db_block]
  set output_pin [$driver findITerm Y]
  if {$output_pin eq "NULL"} { set output_pin [$driver findITerm GCLK] }
  set net [$output_pin getNet]
  set iterms [lmap pin $sinks {
    set slash [string last / $pin]
    [$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]
  }]
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_leaf_*]]
  set buffer [add_buffer clock_leaf_$count $delay_buffer $x $y $net]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

proc leaf_lead {sinks} {
  global leaf_lead_registers leaf_lead_ps
  foreach pattern $leaf_lead_registers {
    if {[string match $pattern [lindex [split [lindex $sinks 0] /] 0]]} { return $leaf_lead_ps }
  }
  return 0.0
}

proc leaf_arrival_ps {sinks} {
  set sum 0.0
  set timed 0
  foreach pin $sinks {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times core_clk SS]} continue
    set sum [expr {$sum + [dict get $times core_clk SS] * 1e12}]
    incr timed
  }
  # Leaves of reg_clk take no part.
  if {$timed == 0} { return "" }
  return [expr {$sum / $timed}]
}

# Leaf balance
# Every leaf buffer and clock gate that drives registers is a leaf. Leaves
# that arrive more than the tolerance before the target take whole delay
# buffers at their clock input, and the target is read again after each
# round. The target is a high quantile of the leaves' arrivals rather than
# the latest one, so that one far leaf does not delay the rest. The stream
# input registers stop short of it by a lead, because their inputs, with no
# minimum delay outside, otherwise missed hold by 30 to 40 ps at FF.
proc balance_leaves {rounds estimate} {
  global leaf_balance_quantile
  set leaves [leaf_cells]
  puts "leaf balance: [llength $leaves] leaves"
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$estimate
    sta::worst_slack_cmd max
    set arrivals {}
    set aims {}
    foreach leaf $leaves {
      set arrival [leaf_arrival_ps [lindex $leaf 1]]
      lappend arrivals $arrival
      if {$arrival ne ""} { lappend aims [expr {$arrival + [leaf_lead [lindex $leaf 1]]}] }
    }
    set aims [lsort -real $aims]
    set target [lindex $aims [expr {int($leaf_balance_quantile * ([llength $aims] - 1))}]]
    set inserted 0
    set early 0
    set split 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] head sinks mixed
      set arrival [lindex $arrivals $index]
      if {$arrival eq ""} continue
      set count [delay_count [expr {$target - [leaf_lead $sinks] - $arrival}]]
      if {$count > 0} { incr early }
      if {$count > 0 && $mixed} {
        set head [split_leaf $head $sinks]
        set mixed 0
        incr count -1
        incr inserted
        incr split
      }
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        set head [insert_delay $head]
        incr inserted
      }
      lset leaves $index [list $head $sinks $mixed]
    }
    detailed_placement
    puts [format "leaf balance %d: leaves %.1f to %.1f ps, target %.1f ps, %d leaves early, %d delay buffers, %d leaves split" \
      $round [lindex $aims 0] [lindex $aims end] $target $early $inserted $split]
    if {$inserted == 0} break
  }
  return $leaves
}

# Registers behind a tap
# Every register clock pin that the tap's net reaches through the tree's
# buffers and the clock gates.
proc tap_registers {tap} {
  set pins {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} continue
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend nets [[$sink findITerm GCLK] getNet] }
      } elseif {[$master isSequential]} {
        if {[$iterm isClocked]} { lappend pins "[$sink getName]/[[$iterm getMTerm] getName]" }
      } else {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}

# The top's sides: each register tap with the registers behind it
proc tap_sides {} {
  set sides {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trunk_tap_* [$inst getName]]} continue
    set pins [tap_registers $inst]
    if {[llength $pins]} { lappend sides [list $inst $pins] }
  }
  return $sides
}

# Partitions and taps
# A partition's registers arrive at its pin's arrival plus its own
# insertion, and a tap's at the mean of its registers. The latest side sets
# the target. Each side more than the tolerance early takes as many whole
# delay buffers as its gap holds, at the head of its chain or ahead of its
# tap, so that no side overtakes the latest one and the target stays put.
proc balance_sides {chains top_sides rounds estimate} {
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$estimate
    sta::worst_slack_cmd max
    set arrivals [lmap chain $chains {partition_arrival_ps [lindex $chain 0]}]
    set tap_arrivals [lmap side $top_sides {leaf_arrival_ps [lindex $side 1]}]
    set target [tcl::mathfunc::max {*}$arrivals {*}[lsearch -all -inline -not $tap_arrivals {}]]
    puts [format "balance %d: top %.1f ps, taps %s ps, partitions %s ps" $round [mean_clock_arrival core_clk SS] \
      [join [lmap value $tap_arrivals {expr {$value eq "" ? "-" : [format %.1f $value]}}] " "] \
      [join [lmap value $arrivals {format %.1f $value}] " "]]
    set changed 0
    for {set index 0} {$index < [llength $top_sides]} {incr index} {
      set arrival [lindex $tap_arrivals $index]
      if {$arrival eq ""} continue
      set count [delay_count [expr {$target - $arrival}]]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        lset top_sides $index 0 [insert_delay [lindex $top_sides $index 0]]
        set changed 1
      }
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set count [delay_count [expr {$target - [lindex $arrivals $index]}]]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        lset chains $index 1 [insert_delay [lindex $chains $index 1]]
        set changed 1
      }
    }
    if {!$changed} break
  }
  return [list $chains $top_sides]
}
