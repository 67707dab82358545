# ============================================================================
# place.tcl  Timing-driven global placement
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl

read_db $out_dir/4_pdn.odb
read_timing_views
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)

# Global placement
# Pins and macros are fixed by the floorplan; cells are padded by one site
# each side to leave room for later buffers.
global_placement -timing_driven -routability_driven -skip_io \
  -density $place_density($level) \
  -pad_left $place_pad_left -pad_right $place_pad_right

# Logic of a region
# The floorplan puts a region's registers in its group by name; the logic
# between them is unnamed after synthesis. A combinational cell joins the
# group when every input comes from the group or from the region's own
# ports (the group's property region_ports), or when every load of its output is in the group or is such a
# port, until nothing more joins. Global placement then runs again with
# the whole group in its region.
proc region_logic {group port_patterns} {
  set block [ord::get_db_block]
  set member [dict create]
  foreach inst [$group getInsts] { dict set member $inst 1 }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
    lappend candidates $inst
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      set inputs 0
      set inputs_in 1
      set outputs 0
      set outputs_in 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set own_port 0
        foreach bterm [$net getBTerms] {
          foreach pattern $port_patterns {
            if {[string match $pattern [$bterm getName]]} { set own_port 1 }
          }
        }
        if {[$iterm isInputSignal]} {
          incr inputs
          if {$own_port} continue
          set driven 0
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driven 1
              if {![dict exists $member [$other getInst]]} { set inputs_in 0 }
            }
          }
          if {!$driven} { set inputs_in 0 }
        } elseif {[$iterm isOutputSignal]} {
          incr outputs
          if {[llength [$net getBTerms]] && !$own_port} { set outputs_in 0 }
          foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal] && ![dict exists $member [$other getInst]]} {
              set outputs_in 0
            }
          }
        }
      }
      if {($inputs > 0 && $inputs_in) || ($outputs > 0 && $outputs_in)} {
        dict set member $inst 1
        $group addInst $inst
        incr joined
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  return $joined
}

set block [ord::get_db_block]
if {[llength [$block getGroups]]} {
  foreach group [$block getGroups] {
    set ports [[odb::dbStringProperty_find $group region_ports] getValue]
    set joined [region_logic $group $ports]
    puts "region [$group getName]: $joined cells of logic join [expr {[llength [$group getInsts]] - $joined}] registers"
  }
  global_placement -timing_driven -routability_driven -skip_io \
    -density $place_density($level) \
    -pad_left $place_pad_left -pad_right $place_pad_right
}

# Regions of the floorplan steer global placement only. The legalizer and
# later repairs treat a region as a fence against every cell outside its
# group, and the logic that follows a region's registers is unnamed, so the
# regions are removed once the registers and their logic stand in them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "region [$group getName]: [llength [$group getInsts]] instances placed, region removed"
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Port registers that the floorplan held FIRM are released for repair and
# legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $out_dir/5_1_global.odb
