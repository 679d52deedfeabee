set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# Threshold flavours, the first gives flops, ties and the clock tree
set vt_list {L R}
set primary_vt [lindex $vt_list 0]

# SS corner, 0.63 V, 100 C
set liberty_files {}
set cell_lefs {}
foreach vt $vt_list {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, and scan cells and clock gates come from the RTL or the scan stage
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# SRAMs, typical view only
set sram_masters {fakeram_256x64 fakeram7_256x32}
set sram_liberty_files {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_liberty_files $lib_dir/$master.lib
  lappend sram_lefs $kit_dir/lef/$master.lef
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
