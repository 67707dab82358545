# ============================================================================
# eco_top_report.tcl  Moved port paths of a final top on its SPEF
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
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
