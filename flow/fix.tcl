# ============================================================================
# fix.tcl  Last setup, hold and slew fixes on the routed top
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/settings/fix.tcl
source $flow_dir/fix_procs.tcl
source $flow_dir/eco_top_procs.tcl

open_fix_session $out_dir/8_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_routed_parasitics 8_fix_before

set clock_over [report_state before]

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------

# The SLVT twin of a cell has the same footprint and pins, so a swap keeps
# the cell's place and wires.
proc faster_master {master} {
  global db dont_use_cells
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} { return "" }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $twin]} { return "" }
  }
  set found [$db findMaster $twin]
  return [expr {$found eq "NULL" ? "" : $found}]
}

set swapped [dict create]
proc swap_faster {inst reason} {
  global swapped
  set twin [faster_master [$inst getMaster]]
  if {$twin eq ""} { return 0 }
  puts "  [$inst getName]: [[$inst getMaster] getName] to [$twin getName] ($reason)"
  $inst swapMaster $twin
  dict set swapped [$inst getName] $reason
  return 1
}

# Setup
# Every combinational cell and buffer on a failing path at SS takes the
# faster flavour; registers and the clock tree keep theirs.
for {set round 0} {$round < $fix_setup_rounds} {incr round} {
  set ends [worst_endpoints max SS $fix_setup_margin_ps]
  if {![llength $ends]} break
  set cells [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set cells [$inst getName] $inst
      }
    }
  }
  set count 0
  dict for {name inst} $cells {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} { incr count [swap_faster $inst setup] }
  }
  puts "setup round $round: [llength $ends] endpoints under $fix_setup_margin_ps ps, $count cells swapped"
  if {!$count} break
}

# Data slew
# The driver of a pin over the limit takes the faster flavour.
set count 0
foreach pin [data_slew_violators $fix_data_slew_limit_ps] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL"} { incr count [swap_faster $inst slew] }
  }
}
puts "data slew: $count drivers swapped"

# Clock slew
# The gate or buffer that drives a register clock pin over the limit at TT
# takes the faster flavour. Its own delay falls by a few picoseconds, which
# the hold step below covers.
set count 0
foreach found $clock_over {
  lassign $found pin slew
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && ![dict exists $swapped [$inst getName]]} {
      incr count [swap_faster $inst "clock slew [format %.1f $slew] ps"]
    }
  }
}
puts "clock slew: $count drivers swapped"

# ----------------------------------------------------------------------------
# Hold chains
# ----------------------------------------------------------------------------

# Each endpoint under its margin at SS or FF gets delay buffers at its pin,
# as many as its miss calls for and its setup slack at SS allows, as in the
# ECO stage. An endpoint whose path starts at an input port keeps the port
# margin.
proc hold_margin {end} {
  global fix_hold_margin_ps fix_port_hold_margin_ps
  set start [get_property $end startpoint]
  return [expr {[get_property $start is_port] ? $fix_port_hold_margin_ps : $fix_hold_margin_ps}]
}

# The incremental global route's end writes guides for every net, and the
# unchanged nets get the ECO stage's back, so that the route follows them.
keep_guides
global_route -start_incremental
set hold_master [$db findMaster $eco_hold_buffer]
set new_cells {}
for {set round 0} {$round < $fix_hold_rounds} {incr round} {
  set needed [dict create]
  foreach scene {SS FF} {
    foreach end [worst_endpoints min $scene [expr {max($fix_hold_margin_ps, $fix_port_hold_margin_ps)}]] {
      set margin [hold_margin $end]
      set slack [get_property $end slack]
      if {$slack >= $margin} continue
      set name [get_full_name [get_property $end endpoint]]
      set count [expr {int(ceil(($margin - $slack) / $eco_hold_step_ps($scene)))}]
      if {![dict exists $needed $name] || [lindex [dict get $needed $name] 1] < $count} {
        dict set needed $name [list [get_property $end endpoint] $count]
      }
    }
  }
  if {![dict size $needed]} break
  set setup [dict create]
  foreach end [worst_endpoints max SS 1000] {
    dict set setup [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  set limited 0
  dict for {name found} $needed {
    lassign $found pin count
    if {[dict exists $setup $name]} {
      set room [expr {int(floor(([dict get $setup $name] - $eco_setup_margin_ps) / $eco_setup_step_ps))}]
      if {$room < $count} { set count [expr {max(0, $room)}]; incr limited }
    }
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    for {set index 0} {$index < $count} {incr index} {
      set number [llength $new_cells]
      set buffer [odb::dbInst_create $block $hold_master fix_hold_$number]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block fix_hold_net_$number]
      set driven [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $driven
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      lappend new_cells $buffer
    }
  }
  puts "hold round $round: [dict size $needed] endpoints, [llength $new_cells] buffers in all, $limited held back by setup"
}

# ----------------------------------------------------------------------------
# Placement and route of the new cells
# ----------------------------------------------------------------------------

# Every other cell is locked while the legalizer runs, so that only the new
# buffers move. They keep a site free on each side: on the clean run's
# database, a buffer that abutted a scan register left its scan enable pin
# without an access point for the router (DRT-1231).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [lmap inst $new_cells {get_cells [$inst getName]}] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets routed again
set changed [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental {*}$global_route_options
restore_guides
puts "fix: [dict size $swapped] cells swapped, [llength $new_cells] buffers added, [dict size $changed] nets routed again"

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out_dir/8_fix_placed.odb
