# ============================================================================
# stitch_spef.tcl  Top SPEF joined to the partitions' port nets
# ============================================================================

# Usage: tclsh stitch_spef.tcl OUTPUT TOP_SPEF INSTANCE=SPEF ...
#
# OpenSTA keys a net's parasitics on its highest net, so a top net that
# reaches a partition pin must carry the partition's port net as well, or
# the loads inside the partition are left unannotated and the top wire is
# dropped. Each such net is written whole, with the port net's pins under
# the instance path and its nodes renumbered into the top net. Coupling
# capacitance on the partition side is grounded, as OpenSTA does by default.

lassign $argv output_path top_path
set instance_specs [lrange $argv 2 end]

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc unescape {name} {
  return [string map {\\ {}} $name]
}

# Header units and name map of one file; leaves the channel at the first net
proc read_header {channel mapVar unitsVar} {
  upvar $mapVar map $unitsVar units
  set map [dict create]
  set units [dict create]
  set header {}
  set in_map 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET*} $line]} {
      return [list $header $line]
    }
    if {[regexp {^\*(T|C|R|L)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      dict set units $kind [list $value $unit]
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
      continue
    }
    if {$in_map} {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        dict set map $key $name
        continue
      }
      if {[string trim $line] eq ""} continue
      set in_map 0
    }
    lappend header $line
  }
  return [list $header ""]
}

# Name-mapped tokens (*12 or *12:A) written out in full
proc expand {line map} {
  if {![dict size $map] || [string first * $line] < 0} { return $line }
  set words {}
  foreach word [split $line " "] {
    if {[regexp {^(\*\d+)(:.*)?$} $word -> key rest] && [dict exists $map $key]} {
      set word "[dict get $map $key]$rest"
    }
    lappend words $word
  }
  return [join $words " "]
}

# Next net of a file as {header_line lines}, or {} at the end
proc read_net {channel first map} {
  set lines {}
  while {[gets $channel line] >= 0} {
    set line [expand $line $map]
    if {[string match {\*END*} $line]} {
      return [list $first $lines]
    }
    lappend lines $line
  }
  error "no *END after $first"
}

# ----------------------------------------------------------------------------
# Partition port nets
# ----------------------------------------------------------------------------

# ports(SPEF,PORT) holds {net port total conn caps resistors} of a port
# net, with names as written in the partition.
set partition_units {}
foreach spec $instance_specs {
  lassign [split $spec =] instance spef_path
  set spef_of($instance) $spef_path
  if {[info exists loaded($spef_path)]} continue
  set loaded($spef_path) 1

  set channel [open $spef_path]
  lassign [read_header $channel map units] header line
  dict set partition_units $spef_path $units
  while {$line ne ""} {
    set line [expand $line $map]
    lassign [read_net $channel $line $map] first lines
    set net [lindex [regexp -inline {^\S+\s+(\S+)} $first] 1]
    set section ""
    set port ""
    set conn {}
    set caps {}
    set resistors {}
    foreach item $lines {
      switch -glob -- $item {
        {\*CONN*} { set section conn; continue }
        {\*CAP*}  { set section cap; continue }
        {\*RES*}  { set section res; continue }
      }
      if {[string trim $item] eq ""} continue
      switch $section {
        conn {
          if {[regexp {^\*P\s+(\S+)} $item -> name]} {
            if {$port ne ""} { error "$spef_path: net $net reaches two ports" }
            set port $name
          } else {
            lappend conn $item
          }
        }
        cap { lappend caps $item }
        res { lappend resistors $item }
      }
    }
    if {$port ne ""} {
      set total [lindex [regexp -all -inline {\S+} $first] 2]
      set ports($spef_path,[unescape $port]) [list $net $port $total $conn $caps $resistors]
    }

    # Next net header
    set line ""
    while {[gets $channel next] >= 0} {
      if {[string match {\*D_NET*} $next]} {
        set line $next
        break
      }
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Top nets
# ----------------------------------------------------------------------------

set input [open $top_path]
lassign [read_header $input top_map top_units] header line
dict for {spef_path units} $partition_units {
  if {$units ne $top_units} {
    error "$spef_path units $units differ from the top's $top_units"
  }
}

set out [open $output_path.tmp w]
foreach item $header {
  puts $out $item
}

# Whether a node belongs to the partition net, for the side of a coupling
proc own_node {token net port pins} {
  if {$token eq $port || $token in $pins} { return 1 }
  return [expr {[regexp {^(.*):\d+$} $token -> owner] && $owner eq $net}]
}

# Largest internal node number of a net in the given lines
proc largest_index {lines net} {
  set largest -1
  foreach item $lines {
    foreach word [regexp -all -inline {\S+} $item] {
      if {[regexp {^(.*):(\d+)$} $word -> owner index] && $owner eq $net} {
        set largest [expr {max($largest, $index)}]
      }
    }
  }
  return $largest
}

# Node of a partition net in the stitched top net
proc partition_node {token net port instance top_net offset join} {
  if {$token eq $port} { return "$top_net:$join" }
  if {[regexp {^(.*):(\d+)$} $token -> owner index] && $owner eq $net} {
    return "$top_net:[expr {$index + $offset}]"
  }
  return "$instance/$token"
}

set stitched 0
set joined_pins 0
while {$line ne ""} {
  set line [expand $line $top_map]
  lassign [read_net $input $line $top_map] first lines
  set top_net [lindex [regexp -inline {^\S+\s+(\S+)} $first] 1]
  set total [lindex [regexp -all -inline {\S+} $first] 2]

  # Partition pins on this net
  set pins {}
  foreach item $lines {
    if {[regexp {^\*I\s+([^:\s]+):(\S+)} $item -> instance pin] && [info exists spef_of($instance)]} {
      lappend pins [list $instance $pin]
    }
  }
  if {![llength $pins]} {
    puts $out $first
    foreach item $lines { puts $out $item }
    puts $out "*END\n"
  } else {
    incr stitched

    # Node numbers free above the top net's own
    set next_index [expr {[largest_index $lines $top_net] + 1}]

    set conn {}
    set caps {}
    set resistors {}
    set pin_node [dict create]
    foreach pin $pins {
      lassign $pin instance port
      set join $next_index
      incr next_index
      dict set pin_node "$instance:$port" "$top_net:$join"
      set key $spef_of($instance),[unescape $port]
      if {![info exists ports($key)]} continue
      incr joined_pins
      lassign $ports($key) net port_name net_total net_conn net_caps net_resistors
      set offset $next_index
      set total [expr {$total + $net_total}]
      set own_pins {}
      foreach item $net_conn {
        regsub {\s+\*C\s+\S+\s+\S+} $item {} item
        regexp {^(\*\S+)\s+(\S+)(.*)$} $item -> kind name rest
        lappend conn "$kind $instance/$name$rest"
        lappend own_pins $name
      }
      foreach item $net_caps {
        set words [regexp -all -inline {\S+} $item]
        set node [lindex $words 1]
        if {[llength $words] == 4 && ![own_node $node $net $port_name $own_pins]} {
          set node [lindex $words 2]
        }
        set node [partition_node $node $net $port_name $instance $top_net $offset $join]
        lappend caps [list $node [lindex $words end]]
      }
      foreach item $net_resistors {
        set words [regexp -all -inline {\S+} $item]
        set from [partition_node [lindex $words 1] $net $port_name $instance $top_net $offset $join]
        set to   [partition_node [lindex $words 2] $net $port_name $instance $top_net $offset $join]
        lappend resistors [list $from $to [lindex $words 3]]
      }
      set next_index [expr {$offset + [largest_index [concat $net_caps $net_resistors] $net] + 1}]
    }

    # Top part, with partition pins turned into the joining nodes
    set section ""
    foreach item $lines {
      switch -glob -- $item {
        {\*CONN*} { set section conn; continue }
        {\*CAP*}  { set section cap; continue }
        {\*RES*}  { set section res; continue }
      }
      if {[string trim $item] eq ""} continue
      set words [regexp -all -inline {\S+} $item]
      switch $section {
        conn {
          if {[regexp {^\*I\s+([^:\s]+):} $item -> instance] && [info exists spef_of($instance)]} continue
          lappend conn $item
        }
        cap {
          set nodes {}
          foreach word [lrange $words 1 end-1] {
            lappend nodes [expr {[dict exists $pin_node $word] ? [dict get $pin_node $word] : $word}]
          }
          lappend caps [concat $nodes [list [lindex $words end]]]
        }
        res {
          set nodes {}
          foreach word [lrange $words 1 2] {
            lappend nodes [expr {[dict exists $pin_node $word] ? [dict get $pin_node $word] : $word}]
          }
          lappend resistors [concat $nodes [list [lindex $words end]]]
        }
      }
    }

    puts $out "*D_NET $top_net [format %.6g $total]"
    puts $out "*CONN"
    foreach item $conn { puts $out $item }
    puts $out "*CAP"
    set index 0
    foreach item $caps { puts $out "[incr index] [join $item { }]" }
    puts $out "*RES"
    set index 0
    foreach item $resistors { puts $out "[incr index] [join $item { }]" }
    puts $out "*END\n"
  }

  set line ""
  while {[gets $input next] >= 0} {
    if {[string match {\*D_NET*} $next]} {
      set line $next
      break
    }
  }
}
close $input
close $out
file rename -force $output_path.tmp $output_path
puts "stitched $stitched top nets to $joined_pins partition port nets"
