# ============================================================================
# abstract.tcl  Abstract LEF or one corner's timing view of a partition
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl

set view $::env(VIEW)
set abstract_dir $out_dir/abstract
file mkdir $abstract_dir

read_db $out_dir/5_place.odb

if {$view eq "LEF"} {

  # Every layer the partition uses is blocked whole; pins stay on M5.
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef

} else {

  # One corner per session: with several loaded, every view would take the
  # slow corner's clock-to-output. The SDC leaves its driving cells out for a
  # view, so the clock port's arcs carry none.
  read_timing_views [list $view]
  set ::timing_view 1
  read_sdc $::env(SDC)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
    -clock $clock_routing_layer_min-$max_routing_layer($level)
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $abstract_dir/${level}_$view.lib
}
