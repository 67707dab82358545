# ============================================================================
# stitch.tcl  Scan chains stitched by location after global placement
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/scan.tcl

read_db $out_dir/5_1_global.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock domains
# Each scan flop belongs to the clock port that its CLK pin traces back to,
# through buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} { error "no clock port found for [$inst getName]" }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Chain plan
# The top gives its first chain to reg_clk and the rest to core_clk; a
# partition gives all four to core_clk.
set chain_count $scan_chains($level)
if {[dict exists $domains reg_clk]} {
  set plan [list [list reg_clk 1] [list core_clk [expr {$chain_count - 1}]]]
} else {
  set plan [list [list core_clk $chain_count]]
}
foreach domain [dict keys $domains] {
  if {$domain ni {core_clk reg_clk}} { error "scan flops clocked from $domain" }
}

# Serpentine order
# A domain's flops are cut into equal vertical slices, one per chain, and
# each slice is walked in 10 um bands from south to north, alternating
# direction, so that consecutive flops stay neighbours.
set band_height $scan_band_height
proc serpentine {flops band} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set index 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {$index % 2} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    incr index
  }
  return $order
}

set chains {}
foreach entry $plan {
  lassign $entry domain count
  if {![dict exists $domains $domain]} { error "no scan flops on $domain" }
  set flops [lsort -real -index 1 [dict get $domains $domain]]
  set total [llength $flops]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last  [expr {($slice + 1) * $total / $count - 1}]
    lappend chains [list $domain [serpentine [lrange $flops $first $last] $band_height]]
  }
}

# Stitching
# scan_in[i] feeds the first flop's SI, each QN feeds the next SI, and the
# last QN drives scan_out[i] in place of the RTL's tie.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $out_dir/reports/5_2_scan_chains.txt w]
set order_file [open $out_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
    puts $order_file "$index [$inst getName]"
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  puts $report [format "chain %d  %-8s  %5d flops  first %s  last %s" $index $domain \
    [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
  incr index
}
close $order_file
close $report

# Scan outputs of the top held low in the functional mode
# Most chains end on data flops without a reset, so an ungated scan_out
# would stay unknown after reset. Each port gets an AND with scan_en beside
# it, placed now so that placement and its repair see the same ports as the
# final layout: in the functional mode scan_en is 0 and no scan_out path is
# timed, in the shift mode the AND is part of the chain's last path.
if {$level eq "are_top"} {
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  for {set index 0} {$index < 24} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set chain_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    $bterm disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $scan_enable_net
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm Y] connect $gated_net
    $bterm connect $gated_net
  }
  puts "scan_out: 24 ports gated with scan_en"
}

write_db $out_dir/5_2_stitch.odb
