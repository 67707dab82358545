# ============================================================================
# resolved_sdc.tcl  One mode's constraints with every value resolved
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl

read_db $::env(RESOLVE_DB)
read_timing_views

# The SPEF goes in ahead of the SDC, so that the reference register below is
# chosen on the routed parasitics, as the sign-off chooses it.
read_spef $::env(RESOLVE_SPEF)

# Constraints on the routed tree
# The SDC propagates the clocks and names, for each clock, the register clock
# pin nearest the mean arrival at SS and FF as the reference of its port
# delays. write_sdc keeps that pin, so the delays still count from its
# arrival at whichever corner is timed.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set resolved $::env(RESOLVED_SDC)
file mkdir [file dirname $resolved]
write_sdc -no_timestamp -digits 6 $resolved.[pid]

set channel [open $resolved.[pid]]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $resolved.[pid]

# Library cells in any library
# write_sdc names a library cell with the library that this session read it
# from. The cell's name alone is kept, as in the flow's SDC, because a reader
# can load each corner's copy of the SRAM view under a name of its own.
set channel [open $resolved w]
puts $channel "# $level constraints from [file tail $::env(MODE_SDC)], resolved on [file tail $::env(RESOLVE_DB)]"
puts $channel "# and [file tail $::env(RESOLVE_SPEF)]. Port delays count from the named register clock pin."
foreach line $lines {
  if {[regsub -all {\[get_lib_cells \{[^{}/]+/([^{}/]+)\}\]} $line {[get_lib_cells {*/\1}]} line]} {
    if {[info exists written($line)]} continue
    set written($line) 1
  }
  puts $channel $line
}
close $channel
