# ============================================================================
# sim_cells.tcl  ASAP7 cell models for gate-level simulation
# ============================================================================

# tclsh sim_cells.tcl KIT_VERILOG_DIR OUTPUT
lassign $argv kit_dir output_file

set sources [lsort [glob $kit_dir/asap7sc7p5t_*_RVT_*.v]]
lappend sources $kit_dir/empty.v

# Split into primitives and modules
# Every kit file carries its own copy of the altos primitives, and Icarus
# refuses a second definition, so each primitive is kept once.
set primitives [dict create]
set modules    [dict create]
foreach source $sources {
  set channel [open $source r]
  set kind  ""
  set block ""
  while {[gets $channel line] >= 0} {
    if {$kind eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
      set block ""
    }
    if {$kind eq ""} continue
    append block $line "\n"
    if {[regexp "^\\s*end$kind" $line]} {
      if {$kind eq "primitive" && ![dict exists $primitives $name]} {
        dict set primitives $name $block
      } elseif {$kind eq "module" && [regsub {_R$} $name {} base]} {
        dict set modules $base $block
      }
      set kind ""
    }
  }
  close $channel
}
if {[dict size $modules] < 200} {
  puts stderr "sim_cells: only [dict size $modules] cell models found under $kit_dir"
  exit 1
}

# Timing checks
# Without -gspecify the checks never run, but the gates that compute their
# conditions still switch with every input. They are removed, and the
# delayed copies of the inputs, which only the checks drive, become the
# inputs themselves.
dict for {name block} $modules {
  regsub {\t// Timing.*?endspecify\n} $block {} block
  regsub -all {\mdelayed_(\w+)} $block {\1} block
  dict set modules $name $block
}

# Clock-to-output delay
# A flop's output changes 10 ps after its clock edge. With zero delay, a flop
# behind a clock buffer or gate would sample data that a flop on the
# unbuffered clock has already updated in the same time step.
set delayed 0
dict for {name block} $modules {
  set count [regsub -all {buf \((QN?), (int_fwire_IQN?)\)} $block {buf #(0.01) (\1, \2)} block]
  if {$count} {
    dict set modules $name $block
    incr delayed
  }
}

# One copy per threshold flavour
set channel [open $output_file.tmp w]
puts $channel "`timescale 1ns/10ps"
dict for {name block} $primitives {
  puts $channel $block
}
dict for {name block} $modules {
  foreach flavour {R L SL} {
    regsub "module\\s+${name}_R\\M" $block "module ${name}_$flavour" copy
    puts $channel "`celldefine\n$copy\n`endcelldefine"
  }
}
close $channel
file rename -force $output_file.tmp $output_file
puts "sim_cells: [dict size $modules] cells in 3 flavours, [dict size $primitives] primitives, $delayed delayed outputs"
