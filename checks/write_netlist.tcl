# ============================================================================
# write_netlist.tcl  Netlist of a placed database for simulation
# ============================================================================

read_db $::env(DATABASE)

# Taps, fillers and decaps have no model
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)
