# ============================================================================
# scan_order.tcl  Scan chains ordered again by clock leaf
# ============================================================================

# Chains are stitched by place before the tree exists, so neighbours on
# different leaves meet on a direct QN to SI path that misses hold by the
# leaves' skew. Once the tree is built, each chain keeps its flops but
# visits every leaf's flops in one run, in the order in which the chain
# first reached that leaf. Buffers left without loads are removed.

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# A load leads to the scan output when it is the port's gate, or a buffer
# that drives the scan_out port or from which only buffers lead there.
proc leads_to_scan_out {iterm} {
  set inst [$iterm getInst]
  if {[string match scan_out_gate_* [$inst getName]]} { return 1 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst findITerm Y] getNet]
  foreach bterm [$output getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach sink [net_sinks $output] {
    if {[leads_to_scan_out $sink]} { return 1 }
  }
  return 0
}

# A load serves the scan output alone when it is the port's gate, or a
# buffer whose every load serves it alone.
proc serves_scan_out_alone {iterm} {
  set inst [$iterm getInst]
  if {[string match scan_out_gate_* [$inst getName]]} { return 1 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst findITerm Y] getNet]
  foreach bterm [$output getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { return 0 }
  }
  foreach sink [net_sinks $output] {
    if {![serves_scan_out_alone $sink]} { return 0 }
  }
  return 1
}

proc remove_unloaded_buffers {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [net_sinks $net]] || [llength [$net getBTerms]]} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input_net ne "NULL"} { lappend next $input_net }
    }
    set nets $next
  }
  return $removed
}

proc order_chains_by_leaf {order_file new_order_file} {
  set block [ord::get_db_block]

  # Chains as stitched
  set chains [dict create]
  set file [open $order_file r]
  while {[gets $file line] >= 0} {
    # Names keep their escapes, so the line is not read as a list.
    if {![regexp {^(\d+) (\S+)$} $line -> index name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan order: no flop $name" }
    dict lappend chains $index $inst
  }
  close $file

  set hops_before 0
  set hops_after 0
  set removed 0
  set file [open $new_order_file w]
  dict for {index flops} $chains {
    # Runs by leaf
    set leaves [dict create]
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf ne $previous_leaf && $previous_leaf ne ""} { incr hops_before }
      set previous_leaf $leaf
      dict lappend leaves [$leaf getName] $flop
    }
    set ordered {}
    dict for {leaf members} $leaves {
      lappend ordered {*}$members
    }
    incr hops_after [expr {[dict size $leaves] - 1}]

    # Chain ends
    set first_input [[lindex $flops 0] findITerm SI]
    set chain_input [$first_input getNet]
    set last_output [[[lindex $flops end] findITerm QN] getNet]
    set new_output [[[lindex $ordered end] findITerm QN] getNet]
    set chain_flops [dict create]
    foreach flop $flops { dict set chain_flops [$flop getName] 1 }
    set output_loads {}
    foreach iterm [net_sinks $last_output] {
      set inst [$iterm getInst]
      if {[dict exists $chain_flops [$inst getName]] && [[$iterm getMTerm] getName] eq "SI"} continue
      if {[leads_to_scan_out $iterm]} {
        lappend output_loads $iterm
      }
    }
    if {[llength $output_loads] != 1} {
      error "scan order: chain $index ends on [llength $output_loads] scan-out loads"
    }

    # A chain whose scan-out load also drives functional logic, such as a
    # buffer that the repair shared between the two, keeps its last flop:
    # moving that load to another flop would move the logic with it (the
    # seventh pass of the top read a multicast port's status tag bit 0 in
    # place of bit 6, which sign-off's equivalence and the gate-level
    # workload found).
    if {![serves_scan_out_alone [lindex $output_loads 0]]} {
      set last [lindex $flops end]
      set ordered [concat [lsearch -all -inline -not -exact $ordered $last] [list $last]]
      set new_output $last_output
      puts "scan order: chain $index keeps its last flop [$last getName], whose scan-out load is shared"
    }

    # Stitch again
    set old_nets {}
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
    }
    set previous $chain_input
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $file "$index [$flop getName]"
    }
    set output_load [lindex $output_loads 0]
    $output_load disconnect
    $output_load connect $new_output
    incr removed [remove_unloaded_buffers [lsort -unique $old_nets]]
  }
  close $file
  puts "scan order: $hops_before leaf changes along the chains before, $hops_after after, $removed buffers removed"
}
