source flow/open.tcl
read_checkpoint tapcell

# SCAN SWAP
# Every DFFHQNx* becomes the SDFHx* of the same drive and threshold flavour,
# with SE on scan_en. Each SI is held on the flop's own QN until the chains are
# stitched after global placement, which keeps a short shift path of the right
# load in the timing. Flops with an asynchronous reset have no scan twin and
# stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR]|SL)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach term {D CLK QN} {
    dict set connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $connections {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $connections QN]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect

# Synchronizer first stages may not end a chain, the stitching reads this list.
set handle [open $out_dir/reports/scan.txt w]
puts $handle "scan flops $swapped"
foreach line $kept {
  puts $handle "kept $line"
}
foreach inst [$block getInsts] {
  if {[regexp $sync_first_stage_pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    puts $handle "sync_first_stage [$inst getName]"
  }
}
close $handle
puts "swapped $swapped flops, kept [llength $kept]"

write_checkpoint scan
