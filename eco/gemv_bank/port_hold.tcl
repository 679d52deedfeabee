# HOLD CELLS ON THE PORTS
# Hold repair meets its margin on an input port with whole HB2xp67 cells, each
# about 2.5 times slower at SS than at FF. In final-bank-8 the fill inputs kept
# 30 to 45 ps of hold at FF and missed setup at SS by up to 9.4 ps. A hold cell
# on a port's path short of the setup margin becomes an HB1xp67 where its
# endpoints keep the hold margin at both corners. The caller estimates the
# parasitics first.

# Whether a net hangs from an input port through buffers alone
proc from_input_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(HB\d|BUF)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc trim_port_hold_cells {} {
  global setup_margin hold_margin
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^HB2xp67_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      continue
    }
    set input [get_pins [[$inst findITerm A] getName /]]
    if {[get_property $input slack_max] >= $setup_margin || ![from_input_port [[$inst findITerm A] getNet]]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$flavour]
    if {[get_property [get_pins [[$inst findITerm Y] getName /]] slack_min] < $hold_margin} {
      $inst swapMaster $master
      incr kept
    } else {
      incr swapped
    }
  }
  puts "port hold cells: $swapped HB2xp67 made HB1xp67, $kept kept"
}
