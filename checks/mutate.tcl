# ============================================================================
# mutate.tcl  Faulty copies of the top netlist for the failing runs
# ============================================================================

# tclsh mutate.tcl reset|scan TOP_NETLIST OUTPUT [BLOCK_NETLIST...]
source [file join [file dirname [file normalize [info script]]] netlist.tcl]

lassign $argv mode top_file output_file
set block_files [lrange $argv 3 end]
set top_module are_top

foreach path [concat $block_files [list $top_file]] {
  read_netlist $path
}
foreach module $modules {
  index_drivers $module
}

proc replace_pin {instance pin connection} {
  global top_module top_file
  lassign $::span($top_module,$instance) first last
  set statement [string range $::text($top_file) $first $last]
  if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($connection\)" statement]} {
    error "$instance has no pin $pin"
  }
  set ::text($top_file) [string replace $::text($top_file) $first $last $statement]
}

proc connection_text {instance pin} {
  global top_module top_file
  lassign $::span($top_module,$instance) first last
  set statement [string range $::text($top_file) $first $last]
  regexp "\\.$pin\\s*\\((\[^()\]*)\\)" $statement -> connection
  return $connection
}

switch $mode {
  reset {
    # The register behind stream00_credit loses its reset: its D input is
    # fed from its own output, so it keeps its unknown power-up value.
    set net stream00_credit
    while {1} {
      lassign $driver($top_module,$net) instance pin
      if {$instance eq ""} { error "no register drives stream00_credit" }
      set master $cell($top_module,$instance)
      if {[string match SDFH* $master]} break
      if {![regexp {^(BUF|INV|HB)} $master]} { error "$master $instance in front of stream00_credit" }
      set net [lindex $conn($top_module,$instance,A) 0]
    }
    replace_pin $instance D [connection_text $instance QN]
    puts "mutate: $instance (stream00_credit) takes D from its own QN"
  }
  scan {
    # Top chain 2 is cut halfway: the scan input of its middle flop is tied low.
    set chain [trace_chain $top_module 2]
    set flops [dict get $chain flops]
    if {[llength $flops] < 2} { error "chain 2 of $top_module has [llength $flops] flops" }
    set instance [lindex $flops [expr {[llength $flops] / 2}]]
    replace_pin $instance SI "1'b0"
    puts "mutate: $instance on chain 2 has SI tied low"
  }
  default {
    error "mode $mode: expected reset or scan"
  }
}

set channel [open $output_file w]
puts -nonewline $channel $text($top_file)
close $channel
