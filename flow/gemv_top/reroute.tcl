source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint eco
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
report_corner_timing reroute_routed
source flow/eco_procs.tcl

# SECOND REPAIR
# The eco stage routed every net anew, which moved the repair's buffers, so
# the design is repaired once more on the new extraction. The touched nets
# are routed incrementally, or every net anew where that leaves markers.
# The full balance is not run again here. In top-backend-11 it split 11
# leaves and changed 116 delay cells, most of them on the result FIFO's
# gated branches at the strip's west end; the incremental route then stalled
# at 536 markers there, 225 of them on clock nets with the tree's
# double-spacing rule.
source $clock_balance_script
lappend clock_balance_stages reroute

# BANK PINS
# The full route also moves the four bank pins' arrivals: in top-backend-13
# they came out at 227.7 to 287.7 ps from the clk pin, against their one
# target of 242.0 ps and the budget of 280 ps. Only the bank groups are
# balanced again, to the mean arrival of the top's groups less the bank's
# latency and within the budget less its margin, as the full balance sets
# them. Their delay cells stand at the bank buffers; no leaf is split and no
# register tap or clock gate changes.
proc balance_clock_tree {stage} {
  global block_masters block_corner_liberty bank_pin_budget bank_pin_margin
  global balance_count balance_stage
  set balance_stage $stage
  set balance_count 0
  set block [ord::get_db_block]
  set bank_liberty [format [lindex $block_corner_liberty 0] slow]
  set handle [open $bank_liberty]
  set liberty_text [read $handle]
  close $handle
  if {![regexp {pin\s*\(\s*"?clk"?\s*\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $liberty_text -> bank_latency]} {
    error "$bank_liberty gives no max_clock_tree_path on clk"
  }
  set bank_groups {}
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $block_masters $master] >= 0} {
      set pin [$inst findITerm clk]
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "the clk pin of $name has no driver"
      }
      lappend bank_groups [list [[$driver getInst] findITerm A] [list $pin]]
    } elseif {[regexp {^register_tap_\d+_\d+$} $name]} {
      lappend groups [list [$inst findITerm A] [balance_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master]} {
      set sinks [balance_sinks [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks] > 0} {
        lappend groups [list [$inst findITerm CLK] $sinks]
      }
    }
  }
  if {[llength $bank_groups] != 4} {
    error "found [llength $bank_groups] bank clock pins, the top has 4"
  }
  set root_input [[[$block findInst clock_root] findITerm A] getName /]
  set pin_arrival [get_property [get_pins $root_input] arrival_max_rise]
  set bank_earliest [tcl::mathfunc::max {*}[lmap group $bank_groups {balance_earliest $group}]]
  set top_mean [expr {[tcl::mathop::+ {*}[lmap group $groups {balance_mean [lindex $group 1]}]] / double([llength $groups])}]
  set bank_limit [expr {$pin_arrival + $bank_pin_budget - $bank_pin_margin}]
  set bank_target [expr {min($bank_limit, max($bank_earliest, $top_mean - $bank_latency))}]
  set bank_moved [balance_groups $bank_groups $bank_target]
  set worst [balance_report $stage $groups $bank_groups [expr {$bank_target + $bank_latency}] $bank_target $pin_arrival]
  set bank_means [lmap group $bank_groups {format %.1f [expr {[balance_mean [lindex $group 1]] - $pin_arrival}]}]
  puts [format "%-12s clock balance of the bank pins: target %.1f ps (earliest %.1f, top groups at %.1f), %d delay cells changed, bank pins at %s ps, worst group %.1f ps off" \
    $stage [expr {$bank_target - $pin_arrival}] [expr {$bank_earliest - $pin_arrival}] \
    [expr {$top_mean - $pin_arrival}] $bank_moved [join $bank_means ", "] $worst]
}

# NETS IN THE MARKERS WITHOUT THEIR RULE
# In top-backend-16 the incremental route and then the full reroute both
# stopped at the same 252 markers in the strip's west end, 201 of them on
# M2 and 217 on clock nets; 108 of the 192 nets that they named carried the
# tree's double-spacing rule, which the router holds against the rails and
# sign-off does not (it holds such nets to the LEF's spacing). In an OpenROAD
# session on that stage's failed database (not kept), those 192 nets without
# their rule and routed again went 1,124, 33, 16 and 0 markers. Here the
# nets named in the last marker file lose their rule and their wires and are
# routed again before the stage falls back to a full reroute.
proc route_without_rules {} {
  global block out_dir touched_nets droute_end_iteration
  set handle [open $out_dir/reports/eco.drc.rpt]
  set markers [read $handle]
  close $handle
  set touched_nets {}
  set cleared 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      regsub -all {\\} $name {} name
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "the marker file names net $name, which is not in the database"
    }
    if {[$net isSpecial] || [lsearch -exact $touched_nets [$net getName]] >= 0} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    lappend touched_nets [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "reroute      [llength $touched_nets] nets in the markers routed again, $cleared of them without their non-default rule"
  return [route_eco 8 $droute_end_iteration]
}

set touched [repair_round reroute]

if {$touched > 0} {
  set violations [route_eco 8 $droute_end_iteration]
  if {$violations > 0} {
    set violations [route_without_rules]
  }
  if {$violations > 0} {
    puts "reroute      every signal net is routed again ($violations violations)"
    set violations [route_fresh]
  }
  if {$violations > 0} {
    write_checkpoint reroute_failed
    error "the reroute stage ended with $violations violations, see reports/eco.drc.rpt"
  }
  utl::teeStringBegin
  check_antennas -report_file $out_dir/reports/reroute.antenna.txt
  set messages [utl::teeStringEnd]
  if {![regexp {Found 0 pin violations} $messages]} {
    error "check_antennas is not clean after the reroute, see reports/reroute.antenna.txt"
  }
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint reroute

# REPORTS
read_extracted reroute
report_corner_timing reroute
report_clock_tree reroute
report_design_area
