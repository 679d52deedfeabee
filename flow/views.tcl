source flow/corners.tcl
set corner [lindex $corners 0]
read_db $out_dir/final.odb
read_spef $out_dir/final.spef

# TIMING VIEW
# write_timing_model counts an input's driving cell into every arc, so the
# view is timed from a copy of the SDC without set_driving_cell. The session
# holds this one corner, because with several loaded every view gets the slow
# clock-to-output.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] "\n"]
close $handle
set abstract_sdc $out_dir/views/$top_module.abstract.sdc
file mkdir $out_dir/views
set handle [open $abstract_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $handle

set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $abstract_sdc
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $out_dir/${top_module}_$corner.lib

# PHYSICAL VIEW
# Every layer up to M6 is blocked over the whole bank, so the top crosses it
# only on M7 and reaches it only at its pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
}
