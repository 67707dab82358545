# ============================================================================
# abstract.tcl  Abstract LEF or one corner's timing view of a partition
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl

set view $::env(VIEW)
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$out_dir/abstract"}]
file mkdir $abstract_dir

read_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$out_dir/5_place.odb"}]

if {$view eq "LEF"} {

  # Every layer the partition uses is blocked whole; pins stay on M5.
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef

} else {

  # One corner per session: with several loaded, every view would take the
  # slow corner's clock-to-output. The SDC leaves its driving cells out for a
  # view, so the clock port's arcs carry none.
  read_timing_views [list $view]
  set ::timing_view 1
  set routed [info exists ::env(ABSTRACT_SPEF)]
  set tree_built [expr {$routed || [info exists ::env(TREE_BUILT)]}]
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
    -clock $clock_routing_layer_min-$max_routing_layer($level)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$routed} {
    read_spef $::env(ABSTRACT_SPEF)
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$view -cell_name $level $abstract_dir/${level}_$view.lib

  # Clock insertion for the top's tree
  # The mean arrival of the registers behind the clock pin, which the top
  # balances its own registers against.
  source /opt/signoff/sdc.tcl
  set insertion [mean_clock_arrival core_clk]
  set file [open $abstract_dir/${level}_clock_$view.tcl w]
  puts $file "set partition_insertion_ps($level,$view) [format %.1f $insertion]"
  close $file
}
