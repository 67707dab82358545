# ============================================================================
# floorplan_are_top.tcl  Top strip: partition row, tile-slot pins, regions
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/floorplan_procs.tcl

read_db $out_dir/2_scan.odb
set block [ord::get_db_block]

# Outline
make_outline $level
lassign [die_box] die_left die_bottom die_right die_top

# Partition row
# West to east at mid-height. A partition's pins lie on its own M5 tracks,
# which start 12 nm in from its edge, so a mirrored copy lands half a pitch
# off the top's tracks at the same x step. Each copy is shifted by what its
# first signal pin misses the top's grid by.
set pin_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_partition]]
lassign [$pin_tracks getGridPatternX 0] track_origin track_count track_step

proc track_offset {inst origin step} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {($origin - $centre) % $step}]
  }
  error "[$inst getName] has no signal pin"
}

set x $west_region_width
set gaps [concat $partition_gaps 0.0]
foreach entry $partition_row {
  lassign $entry name master orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no partition $name" }
  if {[[$inst getMaster] getName] ne $master} { error "$name is not an $master" }
  lassign $die_size($master) width height
  set y [expr {round(($die_top - $height) / 2.0 / $outline_step_y) * $outline_step_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set offset [track_offset $inst $track_origin $track_step]
  if {$offset != 0} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + $offset}] $bottom
    $inst setPlacementStatus $status
  }
  set pin_offset [track_offset $inst $track_origin $track_step]
  if {$pin_offset != 0} { error "$name pins stay $pin_offset off the M5 tracks" }
  puts [format "partition %-10s %-12s %s at %.3f %.3f, shifted %d nm onto the M5 tracks" \
    $name $master $orientation $x $y $offset]
  set x [expr {$x + $width + [lindex $gaps 0]}]
  set gaps [lrange $gaps 1 end]
  set row_bottom $y
  set row_top [expr {$y + $height}]
}

# Taps
# Rows are cut under the partitions before any cell is placed, since a row
# that holds a placed cell is not cut.
insert_taps $level

# Stream pins
# Each stream's valid, flit and credit sit together, centred in its tile slot.
set slot_origin [expr {($die_right - 8 * $tile_slot_width) / 2.0}]
for {set stream 0} {$stream < 16} {incr stream} {
  set prefix [format stream%02d $stream]
  set ports [list ${prefix}_valid]
  for {set bit 0} {$bit < 64} {incr bit} { lappend ports "${prefix}_flit\[$bit\]" }
  lappend ports ${prefix}_credit
  set slot [expr {$stream % 8}]
  set edge [expr {$stream < 8 ? "north" : "south"}]
  set centre [expr {$slot_origin + ($slot + 0.5) * $tile_slot_width}]
  place_pin_run $ports $edge $centre $stream_pin_pitch $pin_layer_top_vertical
}

# Multicast pins
for {set port 0} {$port < 4} {incr port} {
  lassign $mcast_centre($port) edge offset
  set ports [list mcast${port}_valid]
  for {set bit 0} {$bit < 128} {incr bit} { lappend ports "mcast${port}_flit\[$bit\]" }
  lappend ports mcast${port}_credit
  place_pin_run $ports $edge [expr {$slot_origin + $offset}] $mcast_pin_pitch $pin_layer_top_vertical
}

# Clock and reset at the middle of the south edge
place_pin_run {core_clk core_rst_n} south [expr {$die_right / 2.0}] 1.0 $pin_layer_top_vertical

# Register port and scan on the west edge
set register_ports {reg_clk reg_rst_n reg_req reg_write}
foreach {bus width} {reg_addr 10 reg_wdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend register_ports "$bus\[$bit\]" }
}
lappend register_ports reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend register_ports "reg_rdata\[$bit\]" }
lassign $register_pin_span low high
place_pin_run $register_ports west [expr {($low + $high) / 2.0}] \
  [expr {($high - $low) / ([llength $register_ports] - 1)}] $pin_layer_top_horizontal

set scan_ports {scan_en}
for {set bit 0} {$bit < 24} {incr bit} { lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]" }
lassign $scan_pin_span low high
place_pin_run $scan_ports west [expr {($low + $high) / 2.0}] \
  [expr {($high - $low) / ([llength $scan_ports] - 1)}] $pin_layer_top_horizontal

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# Channels
# Rows between the core edges and the partition halos
lassign [core_box] core_left core_bottom core_right core_top
set halo_y [lindex $macro_halo($level) 1]
set channel(north) [list [expr {$row_top + $halo_y}] $core_top]
set channel(south) [list $core_bottom [expr {$row_bottom - $halo_y}]]

# Port registers
# Registers are taken by the x of the pin that they serve, each once.
proc by_pin_position {entries} {
  set cells {}
  foreach entry [lsort -real -index 0 $entries] {
    set inst [lindex $entry 1]
    if {$inst ni $cells} { lappend cells $inst }
  }
  return $cells
}

# Multicast ports
# Each port stands in the half of a combine side gap that the settings give
# it, as a datapath of one row per output register: the register and the
# four FIFO entries that feed it through the read multiplexer. Rows follow
# one another in the order of the pins, in the direction that the settings
# give. The floorplan holds these registers FIRM, and global placement
# builds the multiplexers and counters around them.
proc place_in_rows {name box row_cells outward} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  set rows [box_rows $name $box]
  if {$outward ne "north"} { set rows [lreverse $rows] }
  if {[llength $rows] < [llength $row_cells]} { error "$name needs [llength $row_cells] rows, its box has [llength $rows]" }
  foreach cells $row_cells entry [lrange $rows 0 [expr {[llength $row_cells] - 1}]] {
    lassign $entry row_y row
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$origin_x + (($left - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    foreach inst $cells {
      if {$x + [[$inst getMaster] getWidth] > $right} { error "row of [$inst getName] does not fit the box of $name" }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  puts [format "placed %-12s %4d rows of %.3f %.3f %.3f %.3f" $name [llength $row_cells] {*}$box]
}

set combine_box [[$block findInst u_combine] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set combine_left  [expr {[$combine_box xMin] / double($dbu)}]
set combine_right [expr {[$combine_box xMax] / double($dbu)}]
set row_middle    [expr {($row_bottom + $row_top) / 2.0}]
set halo_x        [lindex $macro_halo($level) 0]
foreach entry $partition_row {
  set inst [$block findInst [lindex $entry 0]]
  set box [$inst getBBox]
  if {[$box xMax] < [$combine_box xMin]} { set gap_left [expr {[$box xMax] / double($dbu) + $halo_x}] }
  if {[$box xMin] > [$combine_box xMax] && ![info exists gap_right]} { set gap_right [expr {[$box xMin] / double($dbu) - $halo_x}] }
}
for {set port 0} {$port < 4} {incr port} {
  lassign $mcast_box($port) side half outward
  set entries {}
  foreach bterm [$block getBTerms] {
    if {![string match "mcast${port}_*" [$bterm getName]]} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
    set x [[$bterm getBBox] xMin]
    foreach inst [port_registers [$bterm getNet] $direction] { lappend entries [list $x $inst] }
  }
  set port_cells [by_pin_position $entries]

  # The four FIFO entries behind each output register, through the
  # multiplexer. The read pointer, which reaches every register, and the
  # counters are left to placement.
  set feeds [dict create]
  set reached [dict create]
  foreach inst $port_cells {
    set data [$inst findITerm D]
    set found {}
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      foreach flop [registers_before [$data getNet] 3] {
        if {$flop ne $inst && $flop ni $found} { lappend found $flop }
      }
    }
    dict set feeds $inst $found
    foreach flop $found { dict incr reached $flop }
  }
  set row_cells {}
  foreach inst $port_cells {
    set own {}
    foreach flop [dict get $feeds $inst] {
      if {[dict get $reached $flop] == 1} { lappend own $flop }
    }
    lappend row_cells [concat [list $inst] [expr {[llength $own] == 4 ? $own : {}}]]
  }

  # The rows in a gap end on the site grid, up to a site inside the halos.
  set site 0.054
  if {$side eq "west"} {
    set span [list [expr {$gap_left + $site}] [expr {$combine_left - $halo_x - $site}]]
  } else {
    set span [list [expr {$combine_right + $halo_x + $site}] [expr {$gap_right - $site}]]
  }
  set rise [expr {$half eq "north" ? [list $row_middle [lindex $channel(north) 1]] : [list [lindex $channel(south) 0] $row_middle]}]

  # The port's other registers and clock gates (pointers, counters, tag,
  # limit and status copies) follow in rows of their own. Left to placement,
  # the send decision of port 3 stood beside the register block in the west
  # region, 300 um from its output gates.
  set placed [dict create]
  foreach row $row_cells { foreach inst $row { dict set placed $inst 1 } }
  set pattern [string map [list PORT $port] {mcast\\\[PORT\\\].u_port.*}]
  # The limit registers belong to the register block in the west region and
  # take their names from the port's input, so they are left out. Held here
  # on the sixth pass, their write decode crossed the strip (-173.6 ps).
  set limits [string map [list PORT $port] {mcast\\\[PORT\\\].u_port.limit\\\[*}]
  set others {}
  foreach inst [$block getInsts] {
    if {[string match $limits [$inst getName]]} continue
    if {[string match $pattern [$inst getName]] && [is_sequential $inst] && ![dict exists $placed $inst]} {
      lappend others [list [$inst getName] $inst]
    }
  }
  set width [expr {round(([lindex $span 1] - [lindex $span 0]) * $dbu)}]
  set row {}
  set used 0
  foreach entry [lsort -index 0 $others] {
    set inst [lindex $entry 1]
    set cell_width [[$inst getMaster] getWidth]
    if {$used + $cell_width > $width - 2 * round($site * $dbu)} {
      lappend row_cells $row
      set row {}
      set used 0
    }
    lappend row $inst
    incr used $cell_width
  }
  if {[llength $row]} { lappend row_cells $row }
  place_in_rows mcast$port [list [lindex $span 0] [lindex $rise 0] [lindex $span 1] [lindex $rise 1]] $row_cells $outward
}

# Stream registers
# Each lane input's flit, valid and credit registers, over its lane pins.
# Set in full columns, 33 registers high, they stood as walls across a
# channel, with their M2 pins and blockages in every row: on the eighth
# pass's netlist, with the pin-edge obstructions, the global route's last
# overflow lay in the gcells of such columns alone, and the ECO's route
# left 114 of its 181 markers in one of them, above u_lane1's first input.
# They now stand in a stagger: the registers in pin order, the x of each a
# step further along the box than the one before and its row the next, so
# that each register stands near the x of its pin and a gcell column meets
# only a few of them. On the same netlist, the first global route then
# overflowed nowhere, against 2,738 times.
#
# The channels' M5 straps stand in VSS and VDD pairs, and each pair drops a
# via stack onto every rail under it, which takes the M2 to M4 tracks over
# the pins beside the rail. No register stands under a pair, with a
# clearance: each goes to the nearest free place in its row, by whole
# sites, that neither a pair nor a placed cell takes.
source $flow_dir/settings/pdn.tcl
set strap_pairs {}
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
for {set x [expr {[[$block getCoreArea] xMin] / double($dbu) + $m5_strap_offset - $m5_strap_width / 2.0}]} \
    {$x < $core_right} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend strap_pairs [list [expr {round(($x - $strap_clearance_um) * $dbu)}] \
    [expr {round(($x + $pair_width + $strap_clearance_um) * $dbu)}]]
}
proc placed_rows {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}
proc place_free {x0 y x1} {
  foreach pair $::strap_pairs {
    lassign $pair left right
    if {$left < $x1 && $right > $x0} { return 0 }
  }
  if {![dict exists $::placed_by_row $y]} { return 1 }
  foreach entry [dict get $::placed_by_row $y] {
    lassign $entry left right
    if {$left < $x1 && $right > $x0} { return 0 }
  }
  return 1
}
proc place_staggered {name box cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set left  [expr {round($x0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set rows [box_rows $name $box]
  set row_count [llength $rows]
  set widest [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set step [expr {($right - $left - $widest) / double(max(1, [llength $cells] - 1))}]
  set index 0
  foreach inst $cells {
    lassign [lindex $rows [expr {$index % $row_count}]] row_y row
    set site [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set width [[$inst getMaster] getWidth]
    set target [expr {$origin_x + round(($left + $index * $step - $origin_x) / $site) * $site}]
    set found ""
    for {set offset 0} {$offset <= 6 * $dbu} {incr offset $site} {
      foreach x [list [expr {$target + $offset}] [expr {$target - $offset}]] {
        if {[place_free $x $row_y [expr {$x + $width}]]} { set found $x; break }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { error "no free place for [$inst getName] in $name" }
    $inst setOrient [$row getOrient]
    $inst setLocation $found $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::placed_by_row $row_y [list $found [expr {$found + $width}] $inst]
    incr index
  }
  puts [format "placed %-12s %4d cells staggered over %d rows of %.3f %.3f %.3f %.3f" \
    $name [llength $cells] $row_count $x0 $y0 $x1 $y1]
}

set placed_by_row [placed_rows]
foreach entry $partition_row {
  lassign $entry name master
  if {$master ne "are_lane"} continue
  set inst [$block findInst $name]
  set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
  for {set input 0} {$input < 4} {incr input} {
    set pins [list "in_valid\[$input\]" "in_credit\[$input\]"]
    for {set bit [expr {64 * $input}]} {$bit < 64 * ($input + 1)} {incr bit} { lappend pins "in_flit\[$bit\]" }
    set x0 Inf
    set x1 -Inf
    set entries {}
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
      set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
      set edge [expr {[$box yMin] > $middle ? "north" : "south"}]
      set direction [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
      foreach register [port_registers [$iterm getNet] $direction] {
        lappend entries [list [$box xMin] $register]
      }
    }
    lassign $channel($edge) y0 y1
    place_staggered ${name}_in$input [list [expr {$x0 - $stream_box_margin}] $y0 \
      [expr {$x1 + $stream_box_margin}] $y1] [by_pin_position $entries]
  }
}

# Constant outputs
# Synthesis leaves one tie cell of each kind for the whole top, and the
# reserved flit bits of all four multicast ports hang on it, so their wires
# crossed the strip from wherever it was placed, each behind a buffer of its
# own. Each such port gets a tie cell of its own beside its pin in place of
# the buffer. The scan outputs' ties go at stitching.
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set shared_ties {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
  set tie [net_driver [$bterm getNet]]
  set buffer ""
  if {$tie ne "" && [string match BUF* [[$tie getMaster] getName]]} {
    set buffer $tie
    set tie [net_driver [[$buffer findITerm A] getNet]]
  }
  if {$tie eq "" || [[$tie getMaster] getName] ni $tie_masters} continue
  lappend shared_ties $tie
  set name [string map {[ _ ] {}} [$bterm getName]]_tie
  set own [odb::dbInst_create $block [$tie getMaster] $name]
  if {$buffer ne ""} {
    odb::dbInst_destroy $buffer
    set own_net [$bterm getNet]
  } else {
    set own_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $own_net
  }
  foreach iterm [$own getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $own_net }
  }
  set pin_x [expr {[[$bterm getBBox] xMin] / double($dbu)}]
  set edge  [expr {[[$bterm getBBox] yMin] / double($dbu) > $die_top / 2.0 ? "north" : "south"}]
  lassign $channel($edge) y0 y1
  set box [expr {$edge eq "north" ? [list [expr {$pin_x - 0.5}] [expr {$y1 - 1.0}] [expr {$pin_x + 0.5}] $y1] \
                                  : [list [expr {$pin_x - 0.5}] $y0 [expr {$pin_x + 0.5}] [expr {$y0 + 1.0}]]}]
  place_in_box $name $box [list $own]
}

# A shared tie left without a load is removed.
foreach tie [lsort -unique $shared_ties] {
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    break
  }
}

# West region
# The register port, the register block with the stream table, and the
# reset synchronizers are held in the region west of the partition row, as
# the plan places them. Left free, the placer spread the stream table's
# counters and read multiplexer along the north channel as far as the
# combine, where they crowded the multicast FIFOs and the lane outputs and
# the global route overflowed. Their registers form an inclusive region
# that the logic between them follows; other cells may still stand there.
set west_box [list $core_left $core_bottom \
  [expr {$west_region_width - [lindex $macro_halo($level) 0]}] $core_top]
set west_region [odb::dbRegion_create $block west_region]
odb::dbBox_create $west_region {*}[lmap value $west_box {expr {round($value * $dbu)}}]
$west_region setRegionType INCLUSIVE
set west_group [odb::dbGroup_create $west_region west_region]
odb::dbStringProperty_create $west_group region_ports $west_region_ports
set west_count 0
foreach inst [$block getInsts] {
  foreach pattern $west_region_instances {
    if {[string match $pattern [$inst getName]]} {
      $west_group addInst $inst
      incr west_count
      break
    }
  }
}
if {$west_count == 0} { error "no instance for the west region" }
puts [format "west region: %d instances in %.3f %.3f %.3f %.3f" $west_count {*}$west_box]

# ECO band
# The band's blockage is soft: a hard one makes the legalizer reject the
# band's own taps and end caps (DPL-0004). Its routing obstructions follow
# the power grid.
create_blockage -soft -region [list [expr {$die_right - $eco_band_width}] $die_bottom $die_right $die_top]

# Pin edges
# The channels' M5 straps stopped 0.1 um from the partitions' edges, and
# where a strap stood over a run of a partition's M5 pins, those pins could
# not leave on M5: the seventh pass's route left 226 of its 318 markers
# within 1.6 um of those edges. A routing obstruction on M5 along each
# partition's north and south edge keeps the grid's straps off; the tree
# stage takes it away again for the signal routes. On the eighth pass's
# placement, 1.2 um deep, it left 23 markers there after the ECO's route in
# place of 201, but also kept the straps off the rails of the two rows
# beside each partition; it now ends inside the partitions' halo.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_master} continue
  set box [$inst getBBox]
  set clearance [expr {round($pin_edge_clearance_um * $dbu)}]
  foreach {bottom top} [list [$box yMax] [expr {[$box yMax] + $clearance}] [expr {[$box yMin] - $clearance}] [$box yMin]] {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [$box xMin] $bottom [$box xMax] $top
  }
}

write_db $out_dir/3_floorplan.odb
