# ============================================================================
# image.tcl  Layout picture of a placed level
# ============================================================================

# OpenROAD's own renderer cannot colour instances outside its window, so the
# picture is drawn as SVG from the database and converted to PNG.

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/floorplan_procs.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set image $::env(IMAGE)
read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
lassign [die_box] die_left die_bottom die_right die_top

# Colours
set colour(background) "#101418"
set colour(partition)  "#2c4a6e"
set colour(sram)       "#3f8f5a"
set colour(cell)       "#9aa4ae"
set colour(flop)       "#d8c25a"
set colour(mcast)      "#e0523f"
set colour(stream)     "#45b4e6"
set colour(reserve)    "#b060c0"

# Drawing
# y grows downward in SVG, so every box is flipped about the die's top.
set svg {}
proc box {x0 y0 x1 y1 fill {opacity 1.0} {stroke none}} {
  global svg die_top
  lappend svg [format {<rect x="%.3f" y="%.3f" width="%.3f" height="%.3f" fill="%s" fill-opacity="%.2f" stroke="%s" stroke-width="0.3"/>} \
    $x0 [expr {$die_top - $y1}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $fill $opacity $stroke]
}
proc label {x y text size} {
  global svg die_top
  lappend svg [format {<text x="%.3f" y="%.3f" font-size="%.2f" fill="#ffffff" font-family="DejaVu Sans" text-anchor="middle">%s</text>} \
    $x [expr {$die_top - $y}] $size $text]
}
proc inst_box {inst} {
  global dbu
  set b [$inst getBBox]
  return [list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]]
}

# SRAMs of a hardened partition
# They are read from the partition's own database and mirrored with it.
proc partition_srams {inst} {
  global sram_master dbu
  set master [[$inst getMaster] getName]
  set db [odb::dbDatabase_create]
  odb::read_db $db [file dirname $::env(OUT_DIR)]/$master/5_place.odb
  set width [[[$db getChip] getBlock] getDieArea]
  set width [expr {[$width xMax] / $dbu}]
  lassign [inst_box $inst] x0 y0
  set boxes {}
  foreach sram [[[$db getChip] getBlock] getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    lassign [inst_box $sram] sx0 sy0 sx1 sy1
    if {[$inst getOrient] eq "MY"} {
      lassign [list [expr {$width - $sx1}] [expr {$width - $sx0}]] sx0 sx1
    }
    lappend boxes [list [expr {$x0 + $sx0}] [expr {$y0 + $sy0}] [expr {$x0 + $sx1}] [expr {$y0 + $sy1}]]
  }
  odb::dbDatabase_destroy $db
  return $boxes
}

# Port registers of the top
set marked [dict create]
if {$level eq "are_top"} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^mcast\d_} [$bterm getName]]} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
    foreach inst [port_registers [$bterm getNet] $direction] { dict set marked $inst mcast }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "are_lane"} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^in_(flit|valid|credit)} [[$iterm getMTerm] getName]]} continue
      set direction [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
      foreach register [port_registers [$iterm getNet] $direction] { dict set marked $register stream }
    }
  }
}

# Die, macros and cells
box $die_left $die_bottom $die_right $die_top $colour(background)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {[$master getName] eq $sram_master} {
      box $x0 $y0 $x1 $y1 $colour(sram) 1.0 "#ffffff"
    } else {
      box $x0 $y0 $x1 $y1 $colour(partition) 1.0 "#ffffff"
      foreach sram [partition_srams $inst] { box {*}$sram $colour(sram) 0.9 }
      label [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0 - 2.0}] [$inst getName] 6.0
    }
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  if {[dict exists $marked $inst]} {
    set fill $colour([dict get $marked $inst])
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    set fill $colour(flop)
  } else {
    set fill $colour(cell)
  }
  box {*}[inst_box $inst] $fill
}

# ECO reserve of the top: the band and the M6 corridor
foreach obstruction [$block getObstructions] {
  set b [$obstruction getBBox]
  if {[[$b getTechLayer] getName] ne "M6"} continue
  box [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}] \
    $colour(reserve) 0.35
}

# Picture
set width_um [expr {$die_right - $die_left}]
set height_um [expr {$die_top - $die_bottom}]
set pixels $::env(IMAGE_WIDTH)
set handle [open $image.svg w]
puts $handle [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" viewBox="%.3f 0 %.3f %.3f">} \
  $pixels [expr {round($pixels * $height_um / $width_um)}] $die_left $width_um $height_um]
puts $handle [join $svg "\n"]
puts $handle "</svg>"
close $handle
exec convert -font DejaVu-Sans $image.svg -strip -depth 8 PNG8:$image
file delete $image.svg
puts "wrote $image"
