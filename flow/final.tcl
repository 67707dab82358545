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

# Database and DEF go out before extraction, which drops the router's patches.
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog -remove_cells $physical_only_cells $final_dir/$level.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
