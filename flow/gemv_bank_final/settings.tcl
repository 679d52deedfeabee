source flow/gemv_bank/settings.tcl

# THRESHOLD FLAVOURS
# SLVT cells are offered to timing repair from the frozen floorplan on, because
# the final RTL's lane, FP step and row adders stayed 208 ps short after
# placement repair on LVT and RVT alone (final-bank-1). Synthesis keeps the
# base bank's flavours, and the SLVT share stays under the specification's 32%.
set vt SL
lappend vt_list $vt
lappend liberty_files \
  $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
