# ============================================================================
# clock_balance_grt.tcl  Top clock balance on the global route
# ============================================================================

# The tree stage balances on placement estimates. On the third pass the
# leaves then arrived 43 ps later once routed, with a spread of 20 ps, and
# up to 70 ps later in the north channel, while the global route's own
# parasitics read within 7 ps of the routed arrivals. The leaves and the
# partitions are therefore balanced again here, one pass at a time, each
# pass's new delay buffers legalized and routed before the next reads them.
# An incremental route after the first pass stopped on a moved net (heap
# underflow in the 3D maze route, GRT-0183), so each pass routes the whole
# top again.
source $flow_dir/settings/cts_top.tcl
source $flow_dir/clock_balance.tcl
foreach dir $block_dirs {
  foreach file [glob $dir/*_clock_SS.tcl] {
    source $file
  }
}

set block [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_master} continue
  lappend chains [list [$inst findITerm core_clk] [$block findInst clock_trunk_[$inst getName]_0]]
}
set top_sides [tap_sides]

foreach side $grt_clock_balance_passes {
  if {$side eq "leaves"} {
    balance_leaves 1 {estimate_parasitics -global_routing}
  } else {
    lassign [balance_sides $chains $top_sides 1 {estimate_parasitics -global_routing}] chains top_sides
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]] || [string match clock_leaf_* [$inst getName]]} { $inst setPlacementStatus FIRM }
  }
  global_route -congestion_iterations $congestion_iterations {*}$global_route_options \
    -congestion_report_file $out_dir/reports/7_grt_congestion_clock.rpt
}

estimate_parasitics -global_routing
puts [format "balanced on the global route: top %.1f ps, partitions %s ps" [mean_clock_arrival core_clk SS] \
  [join [lmap chain $chains {format %.1f [partition_arrival_ps [lindex $chain 0]]}] " "]]
