# SCAN OUTPUT BUFFERS
# The base bank's ports stage buffers each scan_out port on the routed
# database. Every incremental route of the final bank's routed database
# stopped on a scan flop's SE or SI pin without an access point (DRT-1231,
# final-bank-10), so the final bank takes these buffers before its detailed
# route, in its global-route stage, and its ports stage finds them in place.
# Each buffer stands inside the core under its port's pin.
proc add_scan_out_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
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
    puts "scan_out     [$bterm getName]: BUFx4_ASAP7_75t_R after [[[lindex $drivers 0] getInst] getName]"
    incr added
  }
  return $added
}
