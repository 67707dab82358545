# ============================================================================
# platform.tcl  ASAP7 kit files, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Technology and cells
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site_name asap7sc7p5t

# SRAM macro
set sram_master fakeregfile_128x64
set sram_lef    $lef_dir/fakeregfile_128x64.lef
set sram_lib    $lib_dir/fakeregfile_128x64.lib

# Threshold flavours, main one first
set vt_flavours {LVT RVT SLVT}

# Liberty by corner: SS for setup, FF for hold, TT for power
set corners {SS FF TT}
foreach corner $corners {
  set corner_libs($corner) {}
  foreach vt $vt_flavours {
    lappend corner_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
set setup_corner SS

# Special cells
set tap_cell       TAPCELL_ASAP7_75t_L
set tap_distance   25
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}
set port_buffer    BUFx4_ASAP7_75t_L

# Cells left unused
# The x1p and xp cells crowd the pins. DFFHQx4 has no scan twin, so
# synthesis maps every flop to DFFHQN and scan replacement follows it.
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

