source flow/corners.tcl
source scripts/clock_report.tcl
source scripts/layout_picture.tcl
set ::clock_tree_built 1
if {![info exists final_input]} {
  set final_input eco
}
read_checkpoint $final_input

# FILL
# Every row is filled, which the kit's deck wants.
filler_placement $fill_cells
global_connect
check_placement -verbose

# NAMES
# insert_buffer appends the same number to a buffer's name and to its net's,
# so a buffer and its net can share a name, which Verilog does not allow.
# Such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared a name with an instance"

# HAND-OFF FILES
# The database and DEF are written before extraction, which drops the
# router's patches.
write_checkpoint final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_power.v

# TIMING ON EXTRACTED PARASITICS
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}
report_corner_timing final
report_clock_tree final
check_constraints final

# SIZE
set cell_count 0
set cell_area 0.0
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    incr fill_count
  } elseif {[$master getType] eq "CORE"} {
    incr cell_count
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts "final        cells $cell_count, cell area [format %.0f $cell_area] um2, fill $fill_count"
report_design_area
save_layout_picture $out_dir/final.png
