source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint reroute
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/reroute.spef
}
report_corner_timing retouch_routed
source flow/eco_procs.tcl
source $clock_balance_script

# BANK PINS OVER THEIR BUDGET
# The reroute stage balances the bank pins on estimates in which a net that
# it has changed has no wire model. In top-backend-13 bank 1's two new delay
# cells came out 51 ps later once routed than estimated, at 299.6 ps from the
# clk pin against the budget of 280 ps, and bank 1's buffer also clocks the
# reduction's region of the top's registers, which then launched late
# (-42.8 ps at SS). Here a bank pin over its budget on the extracted wires
# loses the one delay cell nearest its buffer, and nothing else in the tree
# changes. On top-backend-13's reroute database that cell alone read
# -20.3 ps of setup at SS and -13.2 ps of hold at FF before any repair (an
# OpenROAD session on the extraction, not kept).
proc balance_clock_tree {stage} {
  global block_masters bank_pin_budget
  set block [ord::get_db_block]
  set root_input [[[$block findInst clock_root] findITerm A] getName /]
  set pin_arrival [get_property [get_pins $root_input] arrival_max_rise]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $block_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin [$inst findITerm clk]
    set control [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    set arrival [expr {[balance_arrival $pin] - $pin_arrival}]
    set chain [balance_chain $control]
    if {$arrival > $bank_pin_budget && [llength $chain] > 0} {
      puts [format "%-12s %s/clk at %.1f ps from the clk pin, over %.1f ps: %s leaves the chain" \
        $stage [$inst getName] $arrival $bank_pin_budget [[lindex $chain 0] getName]]
      balance_remove $control
    }
  }
}

# THIRD REPAIR
# On the reroute database the setup repair stopped on RSZ-0074 (no tree from
# the global routes for the net net14950) with the global router in its
# incremental mode, also after a fresh global route of every net and also
# without buffer removal, and crashed in the global router (signal 11) with
# the router idle, where its buffer removal asked the router for the net's
# pins. This round therefore repairs slew and hold only; the setup misses
# that the delay cell leaves stay listed.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    puts "retouch      setup repair left out"
    return
  }
  repair_timing_all_moves {*}$args
}
set touched [repair_round retouch]

if {$touched > 0} {
  set violations [route_eco 8 $droute_end_iteration]
  if {$violations > 0} {
    write_checkpoint retouch_failed
    error "the retouch stage ended with $violations violations, see reports/eco.drc.rpt"
  }
  utl::teeStringBegin
  check_antennas -report_file $out_dir/reports/retouch.antenna.txt
  set messages [utl::teeStringEnd]
  if {![regexp {Found 0 pin violations} $messages]} {
    error "check_antennas is not clean after the retouch, see reports/retouch.antenna.txt"
  }
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint retouch

# REPORTS
read_extracted retouch
report_corner_timing retouch
report_clock_tree retouch
report_design_area
