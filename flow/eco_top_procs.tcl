# ============================================================================
# eco_top_procs.tcl  Steps shared by the top's ECO scripts
# ============================================================================

# Session
# The routed database with both corners, the ECO's constraints on the built
# tree, and the base's routing layers and capacities. The global route of
# the database is loaded from its guides, so that each step's changes are
# routed incrementally at its end.
proc open_eco_step {database} {
  global level min_routing_layer max_routing_layer clock_routing_layer_min route_adjustment
  read_db $database
  read_timing_views
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
    -clock $clock_routing_layer_min-$max_routing_layer($level)
  foreach {layers adjustment} $route_adjustment($level) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  suppress_message STA 1212
  keep_guides
  global_route -start_incremental
  estimate_parasitics -global_routing
}

proc close_eco_step {database} {
  global global_route_options eco_global_route_options
  global_route -end_incremental {*}$global_route_options {*}$eco_global_route_options
  restore_guides
  estimate_parasitics -global_routing
  write_db $database
}

# Guides of the unchanged nets
# Once parasitics have been estimated on the loaded global route, its end
# writes new guides for every net, not only for the changed ones, and
# each step's guides came out half as many again as the last. Every net
# whose pins did not change gets the guides it was read with back.
proc keep_guides {} {
  set ::kept_guides [dict create]
  set ::kept_pins [net_signatures [ord::get_db_block]]
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::kept_guides [$net getName] $guides
  }
}

proc restore_guides {} {
  set restored 0
  dict for {name pins} [net_signatures [ord::get_db_block]] {
    if {![dict exists $::kept_pins $name] || [dict get $::kept_pins $name] ne $pins} continue
    set net [[ord::get_db_block] findNet $name]
    $net clearGuides
    foreach guide [dict get $::kept_guides $name] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested connected jumper
      set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $made setIsConnectedToTerm $connected
      $made setIsJumper $jumper
    }
    incr restored
  }
  puts "guides of $restored unchanged nets restored"
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {um_value} {
  return [expr {round($um_value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc safe_name {name} {
  return [string map {[ _ ] {} . _ $ {} \\ {}} $name]
}

# Moved ports
proc moved_ports {} {
  global moved_mcast_pins
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach port [array names moved_mcast_pins] {
      if {[string match "mcast${port}_*" [$bterm getName]]} { lappend ports [list [$bterm getName] $bterm] }
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $ports] {lindex $entry 1}]
}

proc moved_port_groups {} {
  global moved_mcast_pins
  set groups {}
  foreach port [lsort [array names moved_mcast_pins]] {
    lappend groups [list mcast${port}_out to [list mcast${port}_valid mcast${port}_flit\[*\]]]
    lappend groups [list mcast${port}_credit from [list mcast${port}_credit]]
  }
  return $groups
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_eco_cell {inst} {
  return [string match eco_* [$inst getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Legalization of the changed cells alone
# Every other placed cell is locked while the legalizer runs and placed
# again after it, so that no cell of the base moves.
proc legalize_only {insts} {
  set movable [dict create]
  foreach inst $insts { dict set movable [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 0 -right 0
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} { error $message }
}

# Port paths
# Worst slack at SS and FF, setup and hold, and the worst delay at SS from
# the input's arrival or from the launching register's clock pin, so that
# propagated clock latency is left out.
proc port_group_line {group} {
  lassign $group name direction patterns
  set ports [get_ports $patterns]
  set side [expr {$direction eq "from" ? "-from" : "-to"}]
  set fields {}
  foreach {path_delay corner} {max SS max FF min SS min FF} {
    set ends [find_timing_paths $side $ports -path_delay $path_delay -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1]
    lappend fields [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  set worst -1.0
  set worst_path ""
  foreach end [find_timing_paths $side $ports -path_delay max -scenes SS -group_path_count 5000 -endpoint_path_count 1] {
    set path [$end path]
    set delay [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e12}]
    if {$delay > $worst} {
      set worst $delay
      set worst_path "[get_full_name [[$path start_path] pin]] -> [get_full_name [$end pin]]"
    }
  }
  return [format "%-14s %8.1f %9s %9s %9s %9s  %s" $name $worst {*}$fields $worst_path]
}

proc report_moved_ports {file_name} {
  set lines [list [format "%-14s %8s %9s %9s %9s %9s  %s" group delay setup_SS setup_FF hold_SS hold_FF \
    "worst path at SS"]]
  foreach group [moved_port_groups] {
    lappend lines [port_group_line $group]
  }
  lappend lines [format "design setup WNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set handle [open $file_name w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Changed cells
# Instances that the base lacks, or whose master or place differs from it
proc changed_cells {base_database} {
  set base [odb::dbDatabase_create]
  odb::read_db $base $base_database
  set before [dict create]
  foreach inst [[[$base getChip] getBlock] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  odb::dbDatabase_destroy $base
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Changed nets
# A net whose pins, their cells' masters and places, or its ports' shapes
# differ from the base database, or that the base lacks, needs new wires.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins "[$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {base_database} {
  set base [odb::dbDatabase_create]
  odb::read_db $base $base_database
  set before [net_signatures [[$base getChip] getBlock]]
  odb::dbDatabase_destroy $base
  set changed {}
  dict for {name pins} [net_signatures [ord::get_db_block]] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
  }
  return $changed
}
