source flow/open.tcl
read_db $out_dir/place.odb

# TIMING VIEW
# write_timing_model counts an input's driving cell into every arc, so the view
# is written from a copy of the SDC without set_driving_cell. Only the slow
# corner is loaded in this session.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $out_dir/abstract.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $handle

set ::scan_en_free 1
read_sdc $out_dir/abstract.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_ss -cell_name $top_module $out_dir/$top_module.lib

# PHYSICAL VIEW
# Every layer up to M6 is blocked over the whole bank, so the top crosses it
# only on M7 and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
