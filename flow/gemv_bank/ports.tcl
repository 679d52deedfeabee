source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint eco
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
report_corner_timing ports_routed
source flow/eco_procs.tcl

# SCAN OUTPUT BUFFERS
# The last flop of each scan chain drove its scan_out port straight, which
# sign-off's port buffer check misses. Buffering the ports in the stitch
# stage changed placement and tree, and every such bank run stopped in the
# eco stage's route (bank-backend-4, -5, -8 and -9, 39 to 47 markers near the
# north edge). Here each scan_out port gets its buffer on the routed
# database instead: the buffer stands inside the core under the port's pin,
# the port's branch moves to its output, and only the nets whose pins
# changed are routed again.
set scan_out_buffer BUFx4_ASAP7_75t_R
set pins_before [net_pins]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $scan_out_buffer]
global_route -start_incremental
set added 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
  if {[llength $drivers] != 1} {
    error "[$bterm getName] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[string match *BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    puts "ports        [$bterm getName] already has its buffer [[$driver getInst] getName]"
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ports        [$bterm getName]: $scan_out_buffer after [[$driver getInst] getName]"
  incr added
}
global_connect
detailed_placement
check_placement -verbose

set touched_nets {}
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
global_route -end_incremental -congestion_report_file $out_dir/reports/ports.congestion.rpt
puts "ports        $added buffers, nets routed again [llength $touched_nets]"

if {$added > 0} {
  set violations [route_eco 8 $droute_end_iteration]
  if {$violations > 0} {
    write_checkpoint ports_failed
    error "the ports stage ended with $violations violations, see reports/eco.drc.rpt"
  }
  utl::teeStringBegin
  check_antennas -report_file $out_dir/reports/ports.antenna.txt
  set messages [utl::teeStringEnd]
  if {![regexp {Found 0 pin violations} $messages]} {
    error "check_antennas is not clean after the ports stage, see reports/ports.antenna.txt"
  }
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint ports

# REPORTS
read_extracted ports
report_corner_timing ports
report_clock_tree ports
report_design_area
