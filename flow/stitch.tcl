source flow/open.tcl
read_checkpoint gplace

# SCAN FLOPS BY LOCATION
# The chains are not stitched yet. The flops are listed with their places for
# the stitching, which will order them along each clock domain's chain.
set handle [open $out_dir/reports/scan_flops.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $handle "[$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}
close $handle
write_checkpoint stitch
