# ============================================================================
# netlist.tcl  Reader and scan tracer for flat gate-level netlists
# ============================================================================

# Output pins of the kit's cells and of the SRAM
set cell_outputs {Y QN Q GCLK CON SN H L rdata_out}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  return $text
}

# Bits of a connection, most significant first
proc expand_connection {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{" && [string index $text end] eq "\}"} {
    set bits {}
    foreach element [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expand_connection $element]
    }
    return $bits
  }
  if {[regexp {^(\d+)'b([01xz]+)$} $text -> width value]} {
    set bits {}
    foreach bit [split [format %*s $width $value] {}] {
      lappend bits "1'b[expr {$bit eq { } ? 0 : $bit}]"
    }
    return $bits
  }
  if {[regexp {^([^\\\s\[]+)\[(\d+):(\d+)\]$} $text -> base high low]} {
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set index $high} {$index != $low + $step} {incr index $step} {
      lappend bits "$base\[$index\]"
    }
    return $bits
  }
  return [list [net_name $text]]
}

# Fills, for every module of the file:
#   ::modules                  module names in file order
#   ::ports(M)                 port bits, ::port_dir(M,BIT) their direction
#   ::instances(M)             instance names
#   ::cell(M,I)                master of the instance
#   ::pins(M,I)                pin names, ::conn(M,I,PIN) bits MSB first
#   ::span(M,I)                first and last character of the statement
#   ::assigns(M)               target and source bits of assign statements
#   ::text(PATH)               the file as read
proc read_netlist {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set ::text($path) $text

  set module ""
  set start 0
  set length [string length $text]
  while {$start < $length} {
    set end [string first ";" $text $start]
    if {$end < 0} { set end $length }
    set statement [string range $text $start [expr {$end - 1}]]
    set offset $start
    set start [expr {$end + 1}]

    # Comments and a leading endmodule
    regsub -all {//[^\n]*} $statement {} statement
    set trimmed [string trimleft $statement]
    set offset [expr {$offset + [string length $statement] - [string length $trimmed]}]
    while {[regexp {^endmodule\s*} $trimmed match]} {
      set trimmed [string range $trimmed [string length $match] end]
      set offset [expr {$offset + [string length $match]}]
      set module ""
    }
    set statement [string trimright $trimmed]
    if {$statement eq ""} continue

    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module [net_name $name]
      lappend ::modules $module
      set ::ports($module) {}
      set ::instances($module) {}
      set ::assigns($module) {}
      continue
    }
    if {$module eq ""} {
      error "$path: statement outside a module: [string range $statement 0 60]"
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction high low names]} {
      foreach name [split $names ,] {
        set name [net_name $name]
        if {$high eq ""} {
          set bits [list $name]
        } else {
          set bits [expand_connection "$name\[$high:$low\]"]
        }
        foreach bit $bits {
          lappend ::ports($module) $bit
          set ::port_dir($module,$bit) $direction
        }
      }
      continue
    }
    if {[regexp {^(wire|reg|supply0|supply1|tri)\M} $statement]} continue
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach target [expand_connection $left] source [expand_connection $right] {
        lappend ::assigns($module) $target $source
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      error "$path: unreadable statement: [string range $statement 0 60]"
    }
    set name [net_name $name]
    lappend ::instances($module) $name
    set ::cell($module,$name) $master
    set ::span($module,$name) [list $offset [expr {$end - 1}]]
    set ::pins($module,$name) {}
    foreach {match pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      lappend ::pins($module,$name) $pin
      set ::conn($module,$name,$pin) [expand_connection $connection]
    }
  }
}

# ::driver(M,NET) = {instance pin bit}. An input port drives as {"" port BIT},
# an assign as {= assign SOURCE}.
proc index_drivers {module} {
  foreach bit $::ports($module) {
    if {$::port_dir($module,$bit) eq "input"} {
      set ::driver($module,$bit) [list "" port $bit]
    }
  }
  foreach {target source} $::assigns($module) {
    if {[info exists ::driver($module,$target)]} {
      error "$module: net $target has two drivers"
    }
    set ::driver($module,$target) [list = assign $source]
  }
  foreach instance $::instances($module) {
    set master $::cell($module,$instance)
    set is_block [info exists ::ports($master)]
    foreach pin $::pins($module,$instance) {
      set bits $::conn($module,$instance,$pin)
      if {$is_block} {
        set width [llength $bits]
        if {$width == 1 && [info exists ::port_dir($master,$pin)]} {
          set names [list $pin]
        } else {
          set names {}
          for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
            lappend names "$pin\[$index\]"
          }
        }
        foreach net $bits pin_bit $names {
          if {![info exists ::port_dir($master,$pin_bit)]} {
            error "$module/$instance: $master has no port $pin_bit"
          }
          if {$::port_dir($master,$pin_bit) ne "output"} continue
          if {[info exists ::driver($module,$net)]} {
            error "$module: net $net has two drivers"
          }
          set ::driver($module,$net) [list $instance $pin $pin_bit]
        }
      } elseif {$pin in $::cell_outputs} {
        set net [lindex $bits 0]
        if {[info exists ::driver($module,$net)]} {
          error "$module: net $net has two drivers"
        }
        set ::driver($module,$net) [list $instance $pin $pin]
      }
    }
  }
}

proc scan_flops {module} {
  set flops {}
  foreach instance $::instances($module) {
    if {[string match SDFH* $::cell($module,$instance)]} { lappend flops $instance }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Walks from the net of scan_out[INDEX] back to a scan_in port through scan
# flops (SI to QN), buffers, inverters and AND gates with scan_en, and
# through the chains of hardened blocks found in ::block_chain(MASTER,INDEX). Returns a dict: end (the
# scan_in bit, or the reason the walk stopped), flops (instance names from
# scan_out back), length (flops including blocks'), inversions, blocks.
# The net that a net is buffered from, through buffers only
proc buffered_from {module net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists ::driver($module,$net)]} { return $net }
    lassign $::driver($module,$net) instance pin pin_bit
    if {$instance eq ""} { return $net }
    if {$instance eq "="} {
      set net $pin_bit
      continue
    }
    set master $::cell($module,$instance)
    if {![regexp {^(BUF|HB)} $master] || $pin ne "Y"} { return $net }
    set net [lindex $::conn($module,$instance,A) 0]
  }
  return $net
}

proc trace_chain {module index} {
  set net "scan_out\[$index\]"
  set flops {}
  set length 0
  set inversions 0
  set blocks {}
  set visited [dict create]
  while {1} {
    if {[dict exists $visited $net]} {
      return [dict create end "loop at $net" flops $flops length $length inversions $inversions blocks $blocks]
    }
    dict set visited $net 1
    if {![info exists ::driver($module,$net)]} {
      return [dict create end "undriven net $net" flops $flops length $length inversions $inversions blocks $blocks]
    }
    lassign $::driver($module,$net) instance pin pin_bit
    if {$instance eq ""} {
      return [dict create end $pin_bit flops $flops length $length inversions $inversions blocks $blocks]
    }
    if {$instance eq "="} {
      set net $pin_bit
      continue
    }
    set master $::cell($module,$instance)
    if {[info exists ::ports($master)] && [regexp {^scan_out\[(\d+)\]$} $pin_bit -> block_index]} {
      if {![info exists ::block_chain($master,$block_index)]} {
        return [dict create end "no trace of $master chain $block_index" flops $flops length $length inversions $inversions blocks $blocks]
      }
      lassign $::block_chain($master,$block_index) block_length block_inversions
      incr length $block_length
      incr inversions $block_inversions
      lappend blocks "$instance.$block_index"
      set bits $::conn($module,$instance,scan_in)
      set net [lindex $bits end-$block_index]
    } elseif {[string match SDFH* $master] && $pin eq "QN"} {
      lappend flops $instance
      incr length
      incr inversions
      set net [lindex $::conn($module,$instance,SI) 0]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "Y"} {
      set net [lindex $::conn($module,$instance,A) 0]
    } elseif {[string match INV* $master] && $pin eq "Y"} {
      incr inversions
      set net [lindex $::conn($module,$instance,A) 0]
    } elseif {[string match AND2* $master] && $pin eq "Y" &&
              [buffered_from $module [lindex $::conn($module,$instance,B) 0]] eq "scan_en"} {
      # A scan output gated by scan_en passes the chain in shift mode
      set net [lindex $::conn($module,$instance,A) 0]
    } else {
      return [dict create end "$master $instance drives $net" flops $flops length $length inversions $inversions blocks $blocks]
    }
  }
}
