# ============================================================================
# final.tcl  Final database, netlist, DEF and SPEF of a routed level
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/grt.tcl

set final_dir $out_dir/final
file mkdir $final_dir
read_db $::env(ROUTED_DB)

global_connect
check_placement -verbose

# Nets named after a port they do not reach
# Once a port's buffer or gate stands between the port and its old net, that
# net can keep the port's name, and the netlist would then join it to the
# port (at the top, the partitions' scan outputs ahead of their gates).
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set new_name "[string map {\[ _ \] {}} $name]_internal"
  $net rename $new_name
  puts "net $name renamed $new_name, apart from its port"
}

# Database and DEF go out before extraction, which drops the router's patches.
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog -remove_cells $physical_only_cells $final_dir/$level.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
