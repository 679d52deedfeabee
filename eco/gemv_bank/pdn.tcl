source flow/open.tcl

read_verilog $out_dir/synth.v
link_design $top_module
read_timing_setup

# SUPPLY NETS
# The DEF reader skips the pins and wires of a net that the netlist lacks, so
# both supply nets and their pins are made first.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
}

# FROZEN FLOORPLAN AND GRID
# Die, rows, tracks, pins, macro places and supply wires come from the base
# bank's grid checkpoint and are not derived again from the new netlist.
read_def -floorplan_initialize $out_dir/base_floorplan.def

set handle [open $out_dir/base_floorplan.core]
lassign [read $handle] core_left core_bottom core_right core_top
close $handle
$block setCoreArea [odb::new_Rect $core_left $core_bottom $core_right $core_top]

# The reader leaves the macros FIRM, which the placers may move, so they are
# locked as in the base bank.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_checkpoint pdn
