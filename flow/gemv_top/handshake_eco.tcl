# KEPT START
# The base top's layout was built from the APB block before the kept START
# (flow/gemv_top/layout_rtl), and this netlist change gives it the block's
# present next-state functions. With r the core reset seen in pclk
# (core_reset_seen_n low) and start the START write of the present RTL
# (a CTRL write with bit 0, ready and not busy, without the reset term):
# * the configuration copies take the registers also when r and start;
# * start_pending also rises, and holds, while r and not in presetn.
# The request and every other register keep the old logic, which already
# holds the request low while r.
# A register by its RTL name, which synthesis gave a suffix.
proc handshake_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $pattern $name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "handshake: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc handshake_qn {pattern} {
  return [[[handshake_inst $pattern] findITerm QN] getNet]
}

# An input port drives one buffer, whose output is taken.
proc handshake_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "handshake: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# A gate placed on the cell that it feeds, with its output net new.
proc handshake_gate {name master inputs near} {
  global block handshake_cells
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "handshake: no master $master"
  }
  set inst [odb::dbInst_create $block $cell handshake_$name]
  set output [odb::dbNet_create $block handshake_${name}_net]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  lappend handshake_cells $inst
  return $output
}

proc apply_handshake_eco {} {
  global block handshake_cells
  set block [ord::get_db_block]
  set handshake_cells {}
  set pending [handshake_inst u_apb.start_pending\$]

  # START WRITE
  set r [handshake_qn u_apb.u_core_reset_sync.stage2\$]
  set apb_reset [handshake_qn u_apb_reset_sync.stage2\$]
  set pending_n [[$pending findITerm QN] getNet]
  set access [handshake_gate access AND3x1_ASAP7_75t_R [list A [handshake_port apb_psel] \
    B [handshake_port apb_penable] C [handshake_port apb_pwrite]] $pending]
  set high [handshake_gate address_high NOR3x1_ASAP7_75t_R [list A [handshake_port apb_paddr\[7\]] \
    B [handshake_port apb_paddr\[6\]] C [handshake_port apb_paddr\[5\]]] $pending]
  set low [handshake_gate address_low NOR3x1_ASAP7_75t_R [list A [handshake_port apb_paddr\[4\]] \
    B [handshake_port apb_paddr\[3\]] C [handshake_port apb_paddr\[2\]]] $pending]
  set ready [handshake_gate ready NOR2x1_ASAP7_75t_R [list A [handshake_qn u_apb.ready_q\$] B $apb_reset] $pending]
  set idle [handshake_gate idle AND2x2_ASAP7_75t_R [list A $pending_n B [handshake_qn u_apb.start_request\$]] $pending]
  set busy_seen [handshake_gate busy_seen INVx1_ASAP7_75t_R [list A [handshake_qn u_apb.u_busy_sync.stage2\$]] $pending]
  set core_idle [handshake_gate core_idle NAND2x1_ASAP7_75t_R [list A $busy_seen \
    B [handshake_qn u_apb.u_acknowledge_sync.stage2\$]] $pending]
  set write [handshake_gate write AND4x1_ASAP7_75t_R [list A $access B $high C $low \
    D [handshake_port apb_pwdata\[0\]]] $pending]
  set start [handshake_gate start AND4x1_ASAP7_75t_R [list A $ready B $idle C $core_idle D $write] $pending]
  set kept [handshake_gate kept AND2x2_ASAP7_75t_R [list A $r B $start] $pending]
  set kept_n [handshake_gate kept_n INVx1_ASAP7_75t_R [list A $kept] $pending]

  # CONFIGURATION COPIES
  set copies {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend copies "start_kblk\[$bit\]" "kblk\[$bit\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend copies "start_ntile\[$bit\]" "ntile\[$bit\]"
  }
  lappend copies start_two two
  set index 0
  foreach {copy register} $copies {
    set flop [handshake_inst u_apb.$copy\$]
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    set value [handshake_gate copy_value_$index INVx1_ASAP7_75t_R [list A [handshake_qn u_apb.$register\$]] $flop]
    $d_pin disconnect
    set next [handshake_gate copy_$index AO22x1_ASAP7_75t_R [list A1 $kept A2 $value B1 $kept_n B2 $old] $flop]
    $d_pin connect $next
    incr index
  }

  # PENDING
  set d_pin [$pending findITerm D]
  set old [$d_pin getNet]
  set start_n [handshake_gate start_n INVx1_ASAP7_75t_R [list A $start] $pending]
  set hold [handshake_gate hold NAND2x1_ASAP7_75t_R [list A $start_n B $pending_n] $pending]
  set apb_run [handshake_gate apb_run INVx1_ASAP7_75t_R [list A $apb_reset] $pending]
  set keep [handshake_gate keep AND3x1_ASAP7_75t_R [list A $r B $hold C $apb_run] $pending]
  $d_pin disconnect
  set next [handshake_gate pending OR2x2_ASAP7_75t_R [list A $old B $keep] $pending]
  $d_pin connect $next
  puts "handshake    [llength $handshake_cells] cells added, $index configuration copies and start_pending changed"
  return $handshake_cells
}
