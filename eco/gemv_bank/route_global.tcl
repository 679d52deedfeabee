source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
source eco/gemv_bank/port_hold.tcl
source eco/gemv_bank/scan_out_buffers.tcl
read_checkpoint repair

# LEAF CLOCK NETS
# The tree builder gives each clock root's first net its double-spacing
# rule. In the final bank the scale store's row gates and the lane's holding
# gates drive their 32 and 96 flops from that first net, so the rule reached
# M1 at the flops' clock pins: the routed database of final-bank-11 read back
# with 3,413 M1 spacing markers on those nets, all on the 36 nets that carry
# the rule and reach a register, and no ECO route on it finished. The base
# bank has no such net. The rule is taken off every clock net that reaches a
# register or macro clock pin; nets above the leaves keep it.
set leaf_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
          && ([$master isSequential] || [$master isBlock])} {
      $net setNonDefaultRule NULL
      incr leaf_rules
      break
    }
  }
}
puts "took the tree's spacing rule off $leaf_rules leaf clock nets"
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_and_count_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args
  set messages [utl::teeStringEnd]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "no congestion report from global_route"
  }
  return $overflow
}
set overflow [route_and_count_overflow -allow_congestion -congestion_iterations 50 \
  -congestion_report_file $out_dir/reports/route_global.congestion.rpt -verbose]
if {$overflow > 0} {
  write_checkpoint route_global_failed
  error "global route left $overflow overflow, see reports/route_global.congestion.rpt"
}

# REPAIR ON ROUTED PARASITICS
# Moved and new cells are routed again incrementally.
estimate_parasitics -global_routing
report_corner_timing route_global_routed
global_route -start_incremental
# A level may balance its clock tree again on these routes before the repair.
if {[info exists clock_balance_script]} {
  source $clock_balance_script
  balance_clock_tree route_global
}
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
trim_port_hold_cells
add_scan_out_buffers
global_connect
detailed_placement
check_placement -verbose
# Without -allow_congestion the router stops on any overflow that remains.
global_route -end_incremental -congestion_report_file $out_dir/reports/route_global.incremental.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must come out
# clean without diodes, and ASAP7 has no diode cell to repair with.
utl::teeStringBegin
check_antennas -report_file $out_dir/reports/route_global.antenna.txt
set messages [utl::teeStringEnd]
if {![regexp {Found 0 pin violations} $messages] && ![regexp {No antenna rules} $messages]} {
  error "check_antennas is not clean, see reports/route_global.antenna.txt"
}

# REPORTS
estimate_parasitics -global_routing
report_corner_timing route_global
report_clock_tree route_global
check_constraints route_global
report_design_area
write_checkpoint route_global
