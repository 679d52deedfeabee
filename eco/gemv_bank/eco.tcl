source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint droute
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/droute.spef
}
report_corner_timing eco_routed
source flow/eco_procs.tcl

source eco/twin_pins.tcl

set touched [repair_round eco]

# SCAN OUTPUT BUFFERS
# The base bank's ports stage buffers each scan_out port on the routed
# database. Here they are added before the one route of this stage, and the
# ports stage then finds every buffer in place and routes nothing.
set scan_out_buffer BUFx4_ASAP7_75t_R
set pins_before [net_pins]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $scan_out_buffer]
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
  if {[llength $drivers] != 1} {
    error "[$bterm getName] has [llength $drivers] drivers"
  }
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco          [$bterm getName]: $scan_out_buffer after [[[lindex $drivers 0] getInst] getName]"
}
global_connect
detailed_placement
check_placement -verbose
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  lappend touched_nets $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/eco.ports.congestion.rpt

# SCAN ENABLE NETS
# Each incremental route of final-bank-10's detailed route stopped on the SE
# pin of a scan flop that it had not touched (DRT-1231, no access point), a
# different one in each of three attempts, and routing that pin's net again
# cleared it. Every scan enable net is therefore routed again with the
# touched nets, keeping its global guides.
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [lsearch -exact $enable_nets [$net getName]] < 0} {
    lappend enable_nets [$net getName]
  }
}
foreach name $enable_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[lsearch -exact $touched_nets $name] < 0} {
    lappend touched_nets $name
  }
}
puts "eco          [llength $touched_nets] nets routed again, [llength $enable_nets] of them scan enable nets"

# ROUTE
# Where the incremental route leaves markers, the stage fails and keeps its
# database.
set violations [route_eco 8 $droute_end_iteration]
if {$violations > 0} {
  write_checkpoint eco_failed
  error "the ECO route ended with $violations violations, see reports/eco.drc.rpt"
}
utl::teeStringBegin
check_antennas -report_file $out_dir/reports/eco.antenna.txt
set messages [utl::teeStringEnd]
if {![regexp {Found 0 pin violations} $messages]} {
  error "check_antennas is not clean after the ECO route, see reports/eco.antenna.txt"
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint eco

# REPORTS
read_extracted eco
report_corner_timing eco
report_clock_tree eco
report_design_area
