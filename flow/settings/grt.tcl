# ============================================================================
# grt.tcl  Global route, fill and detailed route settings
# ============================================================================

# Global route capacity by layer
# Fewer tracks are offered on M2 and M3, where pin access crowds, so the
# detailed router finds room near the cells.
set route_adjustment(are_lane)    {M2 0.5 M3 0.3 M4-M5 0.15}
set route_adjustment(are_combine) {M2 0.35 M3 0.2 M4-M5 0.1}
set congestion_iterations         30
set global_route_options          {}
set clock_ndr                     1

# Repair on the global route
set grt_setup_margin_ps 5
set grt_hold_repair     1
set grt_clock_balance   0

# Filler and decap
# Each threshold flavour has its own implant, so each gets its own fillers.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Detailed route
set droute_end_iteration 64

# Cells left out of the final netlist
set physical_only_cells {TAPCELL* FILLER* DECAP*}

# The top's own values
if {[info exists level] && $level eq "are_top"} {
  source [file join [file dirname [info script]] grt_top.tcl]
}
