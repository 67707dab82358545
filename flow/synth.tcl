# ============================================================================
# synth.tcl  Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/synth.tcl

set level     $::env(LEVEL)
set out_dir   $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir/reports

# Cell views
set synth_libs {}
foreach vt $synth_vt_flavours {
  foreach lib $corner_libs($setup_corner) {
    if {[string match "*_${vt}_*" [file tail $lib]]} { lappend synth_libs $lib }
  }
}
set flop_lib [lsearch -inline -glob $synth_libs "*SEQ_[lindex $synth_vt_flavours 0]_*"]
foreach lib [concat $synth_libs [list $sram_lib]] {
  read_liberty -lib -overwrite $lib
}

# Elaboration
# Arrays stay registers: the SRAMs are macros, and Yosys cannot map an
# inferred memory whose entries load on separately gated clocks.
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions --no-implicit-memories]
foreach block $hardened_blocks($level) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# A register declared with the keep attribute is a copy by design (the core
# reset's distribution stage): its flop takes the attribute too, so that
# synthesis does not merge the copies into one.
yosys proc
yosys setattr -set keep 1 w:* a:keep %i {%ci1:+$dff[Q]} w:* %d

# A black box from read_slang carries every parameter of its module, local
# ones too, on the instance. The blocks take no override, and the netlist
# reader of OpenROAD rejects them, so they are removed.
foreach block $hardened_blocks($level) {
  set listing [tee -q -s result.string dump t:$block]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $listing] {
    setparam -unset $name t:$block
  }
}

# Generic synthesis
synth -top $level -flatten -noabc
opt -purge

# Flops keep the names of their registers for equivalence.
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Mapping for delay at the slow corner
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $flow_dir/settings/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_clock_ps

# Clean netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out_dir/reports/1_synth_check.txt check
tee -o $out_dir/reports/1_synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
