# ============================================================================
# floorplan_are_combine.tcl  Combine outline, SRAM column, pins and taps
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/floorplan_procs.tcl

read_db $out_dir/2_scan.odb

# Outline
make_outline $level

# Staging buffer
# Both SRAMs in one column against the east edge, flush with the north and
# south core edges.
place_sram_slots $level

# Pins
# Lane inputs on the north edge, lanes 0 and 1 in the west half and 2 and 3
# in the east half, with the multicast flit outputs between them.
set missing [place_pin_groups $pin_groups($level) $pin_layer_partition]
if {[llength $missing]} { error "ports without a place: $missing" }

# Taps
insert_taps $level

write_db $out_dir/3_floorplan.odb
