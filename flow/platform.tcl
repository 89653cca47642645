# ASAP7 views used by every stage, read in place from the installed platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The first threshold gives the flops, ties and clock buffers.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc corner_libs {corner} {
  global lib_dir vt_names
  set libs {}
  foreach vt $vt_names {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set dff_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set sram_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
set sram_lefs [lmap name $sram_names {string cat $platform_dir/lef/$name.lef}]
set sram_libs [lmap name $sram_names {string cat $lib_dir/$name.lib}]

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SLVT cells have the same area as the others, so ABC's area recovery takes
# them wherever it likes and the SLVT share passes its 28% cap. Synthesis
# buffers in LVT and RVT only, and maps with SLVT areas raised by this factor
# so that SLVT is left to the paths that need its speed.
set synth_dont_use_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set synth_slvt_area_factor 1.25

set tap_cell TAPCELL_ASAP7_75t_L
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set site asap7sc7p5t
set gds_files [lmap tag $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds}]
