# ============================================================================
# eco_top_report.tcl  Moved port paths of a final top on its SPEF
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/settings/eco_top.tcl
source $flow_dir/eco_top_procs.tcl

set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$out_dir/final"}]
read_db $final_dir/$level.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
suppress_message STA 1212

# The SPEF is read for each corner: read once, it left hold at FF about
# 6 ps off the sign-off's.
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/$level.spef
}

report_moved_ports $out_dir/reports/final_moved.txt

# Long stages
# Every net from one ECO buffer to another, with its extracted wire load and
# its load pin's input slew at SS, worst first, and the count over the
# sign-off's slew limit. The stages' coupling to their neighbours sets both
# (section 6 of the ECO record).
set eco_stage_slew_limit_ps 320.0
set stages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_eco_cell $inst] || ![is_repeater $inst]} continue
  set net [[$inst findITerm A] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![is_eco_cell $driver]} continue
  set pin [get_pins [$inst getName]/A]
  sta::redirect_string_begin
  report_net -corner SS [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} { error "no wire load for [$net getName]" }
  lappend stages [list [$inst getName] [get_property $pin slew_max] $wire]
}
set stages [lsort -real -decreasing -index 1 $stages]
set over [llength [lmap stage $stages {expr {[lindex $stage 1] > $eco_stage_slew_limit_ps ? 1 : [continue]}}]]
set lines [list [format "%d stages between ECO buffers, %d over %.0f ps at SS" [llength $stages] $over \
  $eco_stage_slew_limit_ps] [format "%-32s %9s %9s" "load pin" "slew ps" "wire fF"]]
foreach stage $stages {
  lappend lines [format "%-32s %9.1f %9.2f" {*}$stage]
}
set handle [open $out_dir/reports/final_stages.txt w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 11] \n]
