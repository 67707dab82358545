# ============================================================================
# floorplan_procs.tcl  Outline, macro, pin and tap steps of every level
# ============================================================================

# Outline
# The die is the level's size; the core keeps the margins and is trimmed at
# the north to whole steps of the level's core_step_y.
proc make_outline {level} {
  global die_size core_margin core_step_y site_name platform_dir
  lassign $die_size($level) die_width die_height
  lassign $core_margin($level) margin_x margin_y
  set step $core_step_y($level)
  set core_height [expr {floor(($die_height - 2 * $margin_y) / $step + 1e-6) * $step}]
  set core_bottom $margin_y
  initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $core_bottom [expr {$die_width - $margin_x}] [expr {$core_bottom + $core_height}]] \
    -site $site_name
  source $platform_dir/openRoad/make_tracks.tcl
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
               [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# SRAM slots
# SRAM instances are found by master and taken in name order. A column is
# flush with the core's west or east edge or centred; a row is flush with the
# core's north or south edge.
proc place_sram_slots {level} {
  global sram_slots sram_master
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
  }
  set srams [lsort -dictionary $srams]
  if {[llength $srams] != [llength $sram_slots($level)]} {
    error "$level has [llength $srams] SRAMs for [llength $sram_slots($level)] slots"
  }
  lassign [core_box] core_left core_bottom core_right core_top
  foreach name $srams slot $sram_slots($level) {
    lassign $slot column row orientation
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width  [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    switch $column {
      west   { set x $core_left }
      east   { set x [expr {$core_right - $width}] }
      center { set x [expr {round(($core_left + $core_right - $width) / 2.0 / 0.048) * 0.048}] }
    }
    switch $row {
      north { set y [expr {$core_top - $height}] }
      south { set y $core_bottom }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "SRAM %-40s %-6s %-6s %s at %.3f %.3f" $name $column $row $orientation $x $y]
  }
}

# Pin groups
# Each group's pins are spread evenly between its two positions, on tracks
# of the pin layer, and never closer than pin_pitch_tracks tracks.
proc expand_ports {entry} {
  if {[llength $entry] == 1} { return [list [lindex $entry 0]] }
  lassign $entry name low high
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc place_pin_groups {groups layer_name} {
  global pin_pitch_tracks
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set origins [$grid getGridX]
  set offset [expr {[lindex $origins 0] / 1000.0}]
  set pitch  [expr {([lindex $origins 1] - [lindex $origins 0]) / 1000.0}]
  set width  [expr {[$layer getWidth] / 1000.0}]
  lassign [die_box] die_left die_bottom die_right die_top
  set placed {}
  foreach group $groups {
    lassign $group edge first last
    set ports {}
    foreach entry [lrange $group 3 end] { lappend ports {*}[expand_ports $entry] }
    set count [llength $ports]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < $pin_pitch_tracks * $pitch - 1e-6} {
      error "$count pins do not fit between $first and $last um on the $edge edge"
    }
    set length [expr {4 * $width}]
    set y [expr {$edge eq "north" ? $die_top - $length / 2 : $die_bottom + $length / 2}]
    set index 0
    foreach port $ports {
      if {[$block findBTerm $port] eq "NULL"} { error "no port $port" }
      set x [expr {$first + $index * $step}]
      set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
      place_pin -pin_name $port -layer $layer_name -location [list $x $y] \
        -pin_size [list $width $length] -force_to_die_boundary -placed_status
      lappend placed $port
      incr index
    }
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
  }
  return $missing
}

# Taps
# Rows under a macro and its halo are cut, and every row gets taps and end caps.
proc insert_taps {level} {
  global macro_halo tap_cell tap_distance
  lassign $macro_halo($level) halo_x halo_y
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y
}

# Pin runs
# A run of ports on one edge at a fixed pitch, centred on a position along
# the edge (from the west or south die corner), snapped to the layer's tracks.
proc place_pin_run {ports edge centre pitch layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set vertical [expr {$edge in {north south}}]
  set origins [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set offset [expr {[lindex $origins 0] / 1000.0}]
  set track  [expr {([lindex $origins 1] - [lindex $origins 0]) / 1000.0}]
  set width  [expr {[$layer getWidth] / 1000.0}]
  set length [expr {4 * $width}]
  lassign [die_box] die_left die_bottom die_right die_top
  set first [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} { error "no port $port" }
    set along [expr {$first + $index * $pitch}]
    set along [expr {round(($along - $offset) / $track) * $track + $offset}]
    switch $edge {
      north { set location [list $along [expr {$die_top - $length / 2}]] }
      south { set location [list $along [expr {$die_bottom + $length / 2}]] }
      west  { set location [list [expr {$die_left + $length / 2}] $along] }
      east  { set location [list [expr {$die_right - $length / 2}] $along] }
    }
    set size [expr {$vertical ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Port registers
# The flops and clock gates next to a net, either driving it or loaded by it,
# through buffers and inverters and at most one other logic cell, and the
# clock gates of those flops.
proc is_sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

proc registers_before {net logic_cells} {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] isBlock]} { return {} }
  if {[is_sequential $driver]} { return [list $driver] }
  if {![is_buffer $driver]} {
    if {$logic_cells == 0} { return {} }
    incr logic_cells -1
  }
  set found {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[registers_before [$iterm getNet] $logic_cells]
    }
  }
  return $found
}

proc registers_after {net logic_cells} {
  set found {}
  foreach load [net_loads $net] {
    if {[[$load getMaster] isBlock]} continue
    if {[is_sequential $load]} {
      lappend found $load
      continue
    }
    set budget $logic_cells
    if {![is_buffer $load]} {
      if {$budget == 0} continue
      incr budget -1
    }
    set output [$load findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[registers_after [$output getNet] $budget]
    }
  }
  return $found
}

proc port_registers {net direction} {
  if {$direction eq "driver"} {
    set found [registers_before $net 1]
  } else {
    set found [registers_after $net 1]
  }
  foreach flop $found {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set gate [net_driver $clock_net]
    if {$gate ne "" && [is_sequential $gate]} { lappend found $gate }
  }
  # Sorted by name: sorting the handles would order a register and its
  # gate differently from one session to the next.
  set unique [dict create]
  foreach inst $found { dict set unique [$inst getName] $inst }
  return [lmap name [lsort [dict keys $unique]] {dict get $unique $name}]
}

# Pre-placed cells
# Rows that span a box, from the south, as {y row}
proc box_rows {name box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set left  [expr {round($x0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= round($y0 * $dbu) && [$row_box yMax] <= round($y1 * $dbu) &&
        [$row_box xMin] <= $left && [$row_box xMax] >= $right} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  if {![llength $rows]} { error "no row spans the box of $name" }
  return [lsort -integer -index 0 $rows]
}

# The cells are set in the rows inside a box, in columns from west to east
# in the order given, and held FIRM so that global placement builds the rest
# around them. Legalization later resolves any overlap with a tap.
proc place_in_box {name box cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set left  [expr {round($x0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set rows [box_rows $name $box]
  set row_count [llength $rows]
  set columns [expr {([llength $cells] + $row_count - 1) / $row_count}]
  set pitch [expr {($right - $left) / double($columns)}]
  set index 0
  foreach inst $cells {
    set column [expr {$index / $row_count}]
    lassign [lindex $rows [expr {$index % $row_count}]] row_y row
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$left + round($column * $pitch)}]
    set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    if {$x + [[$inst getMaster] getWidth] > $right} { error "$name does not fit its box" }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "placed %-12s %4d cells in %d rows of %.3f %.3f %.3f %.3f" \
    $name [llength $cells] $row_count $x0 $y0 $x1 $y1]
}
