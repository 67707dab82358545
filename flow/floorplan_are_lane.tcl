# ============================================================================
# floorplan_are_lane.tcl  Merge lane outline, SRAM columns, pins and taps
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/floorplan_procs.tcl

read_db $out_dir/2_scan.odb

# Outline
make_outline $level

# SRAM columns
# One reorder buffer per input: N0 and N1 flush with the north core edge,
# S0 and S1 with the south, the east column facing the combine.
place_sram_slots $level

# Pins
# Input streams on their own edge above their SRAMs' half, the output port
# at the north-east corner beside the combine-facing column.
set missing [place_pin_groups $pin_groups($level) $pin_layer_partition]
if {[llength $missing]} { error "ports without a place: $missing" }

# Taps
insert_taps $level

write_db $out_dir/3_floorplan.odb
