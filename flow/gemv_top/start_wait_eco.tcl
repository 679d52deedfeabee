# START WAIT
# The base top's layout is built from the APB block before the wait
# (flow/gemv_top/layout_rtl), and this netlist change gives it the present
# apb_pready: low on a START write to CTRL while the core reset is seen in
# pclk. The START write's decode is registered in start_access, a new scan
# flop on the pclk leaf of start_pending, stitched into the chain right
# after start_pending. The new pready drives the old pready net, so the
# port and the APB block's own access decode take it together.
proc start_wait_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $pattern $name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "start wait: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# An input port drives one buffer, whose output is taken.
proc start_wait_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "start wait: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc start_wait_cell {name master connections near} {
  global block start_wait_cells
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "start wait: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  lappend start_wait_cells $inst
  return $inst
}

# A gate with a new output net.
proc start_wait_gate {name master inputs near} {
  global block
  set output [odb::dbNet_create $block start_wait_${name}_net]
  start_wait_cell start_wait_$name $master [concat $inputs [list Y $output]] $near
  return $output
}

proc apply_start_wait_eco {} {
  global block start_wait_cells
  set block [ord::get_db_block]
  set start_wait_cells {}
  set pending [start_wait_inst u_apb.start_pending\$]

  # START ACCESS
  set setup [start_wait_gate setup AND3x1_ASAP7_75t_R [list A [start_wait_port apb_psel] \
    B [start_wait_port apb_pwrite] C [start_wait_port apb_pwdata\[0\]]] $pending]
  set high [start_wait_gate address_high NOR3x1_ASAP7_75t_R [list A [start_wait_port apb_paddr\[7\]] \
    B [start_wait_port apb_paddr\[6\]] C [start_wait_port apb_paddr\[5\]]] $pending]
  set low [start_wait_gate address_low NOR3x1_ASAP7_75t_R [list A [start_wait_port apb_paddr\[4\]] \
    B [start_wait_port apb_paddr\[3\]] C [start_wait_port apb_paddr\[2\]]] $pending]
  set access [start_wait_gate access AND3x1_ASAP7_75t_R [list A $setup B $high C $low] $pending]

  # SCAN FLOP
  # The chain link from start_pending to its successor goes through the new flop.
  set pending_qn [[$pending findITerm QN] getNet]
  set successor {}
  foreach iterm [$pending_qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successor $iterm
    }
  }
  if {[llength $successor] != 1} {
    error "start wait: start_pending's QN reaches [llength $successor] scan inputs"
  }
  set successor [lindex $successor 0]
  set access_n [odb::dbNet_create $block start_wait_access_n_net]
  set flop [start_wait_cell u_apb.start_access\$_DFF_P_ SDFHx1_ASAP7_75t_L [list D $access \
    CLK [[$pending findITerm CLK] getNet] SE [[$pending findITerm SE] getNet] SI $pending_qn \
    QN $access_n] $pending]
  $successor disconnect
  $successor connect $access_n
  puts "start wait   [$flop getName] after start_pending, before [[$successor getInst] getName]"

  # PREADY
  # The port's output buffer takes the old pready net, and so does the APB block's access decode.
  set port_net [[$block findBTerm apb_pready] getNet]
  set port_buffer {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq {} || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "start wait: apb_pready is not driven by a buffer"
  }
  set ready_net [[$port_buffer findITerm A] getNet]
  set driver {}
  set loads {}
  foreach iterm [$ready_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set ready_old [odb::dbNet_create $block start_wait_ready_old_net]
  $driver disconnect
  $driver connect $ready_old
  set core_reset_seen_n [start_wait_gate core_reset_seen_n INVx1_ASAP7_75t_R \
    [list A [[[start_wait_inst u_apb.u_core_reset_sync.stage2\$] findITerm QN] getNet]] $pending]
  start_wait_cell start_wait_ready OA21x2_ASAP7_75t_R [list A1 $access_n A2 $core_reset_seen_n B $ready_old \
    Y $ready_net] [$driver getInst]
  puts "start wait   [[$driver getInst] getName] drives the old pready, [join $loads {, }] take the new one"
  puts "start wait   [llength $start_wait_cells] cells added"
  return $start_wait_cells
}
