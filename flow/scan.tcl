# ============================================================================
# scan.tcl  Netlist import and replacement of flops by scan flops
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/scan.tcl

read_physical_views
read_verilog $out_dir/1_synth.v
link_design $level

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan replacement
# The kit's scan_replace stops on ASAP7, so each plain flop is rebuilt here
# as its scan twin under the same name. SI stays open until stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavour]} {
    lappend flops [list $inst $base $flavour]
  }
}
foreach entry $flops {
  lassign $entry inst base flavour
  if {![dict exists $scan_twin $base]} {
    error "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
  }
  set twin [$db findMaster "[dict get $scan_twin $base]_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# Flops left plain must be synchronizer stages.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join $plain {, }]"
}

set report [open $out_dir/reports/2_scan.txt w]
puts $report "scan flops  $replaced"
set kept 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    puts $report "not in scan [$inst getName]"
    incr kept
  }
}
puts $report "synchronizer stages  $kept"
close $report
puts "scan flops $replaced, synchronizer stages $kept"

write_db $out_dir/2_scan.odb
