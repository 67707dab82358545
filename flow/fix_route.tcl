# ============================================================================
# fix_route.tcl  Detailed route of the top's fix stage
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/fix.tcl
source $flow_dir/fix_procs.tcl

open_fix_session $out_dir/8_fix_placed.odb
set block [ord::get_db_block]

# Detailed route
# Every signal net is routed again on its guides: the unchanged nets on the
# ECO stage's, the changed ones on the fix stage's global route. The placed
# database has lost the router's patches to the extraction of the fix
# step, and with only the changed nets' wires removed the router counted
# half a million markers in its first iteration.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

detailed_route -droute_end_iter $fix_droute_end_iteration -output_drc $out_dir/reports/8_fix_drc.rpt \
  -save_guide_updates -verbose 1
check_antennas -report_file $out_dir/reports/8_fix_antenna.rpt

# The database goes out before extraction, which drops the router's patches:
# written after it, the sign-off counted 14,886 minimum-area markers on M2.
write_db $out_dir/8_fix.odb

read_routed_parasitics 8_fix_after
report_state after
