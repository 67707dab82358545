# ============================================================================
# layout_views.tcl  Netlist and estimated parasitics of a placed level
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../flow/settings/platform.tcl
source $checks_dir/../flow/settings/route.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir
set_thread_count 1

read_db $build_dir/$level/5_place.odb

# Timing views at SS, the partitions by their abstracts
suppress_message STA 1212
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
read_liberty $sram_lib
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master eq $sram_master || [info exists abstract_read($master)]} continue
  read_liberty $build_dir/$master/abstract/${master}_SS.lib
  set abstract_read($master) 1
}
read_sdc constraints/$level.func.sdc

# Wire estimates as the flow makes them
source $platform_dir/setRC.tcl
if {[info exists signal_wire_layers($level)]} {
  set_wire_rc -signal -layers $signal_wire_layers($level)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layer_min-$max_routing_layer($level)

# Physical-only cells
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $view_dir/$level.v
estimate_parasitics -placement -spef_file $view_dir/$level.spef
