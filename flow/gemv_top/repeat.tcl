source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
# The SDC is read after the extraction: its port budgets count from the
# register nearest the mean clock arrival, which it picks from the timing at
# the time it is read. Read before the extraction, it picked a register that
# the extracted wires put 22.7 ps early, and sign-off read the input ports
# 15.5 ps short where this stage read them with margin (top-signoff-13:
# fill_valid to u_fill.last_beat).
read_db $out_dir/wires.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/wires.spef
}
read_timing_setup
report_corner_timing repeat_routed
source flow/eco_procs.tcl
source $clock_balance_script
source flow/gemv_top/port_clock.tcl

# LAST SLEW AND HOLD
# repair_design here left wire15311/A at 0.355 ns (top-signoff-12, limit
# 0.32 ns), 135 um from its driver on a wire to three banks' fill pins,
# although this extraction reads the same slew. Cell pins still over
# wire_slew_limit after the repair take a repeater halfway from their
# driver, made in odb, since insert_buffer's search for a free name hung at
# the 60th repeater in top-backend-24. The banks' pins have no slew limit in
# their views and are left out: 390 nets had pins over 270 ps, most of them
# bank fill pins, and their repeaters stalled the incremental global route
# in the strip. Hold at FF is then repaired with the eco stage's margin: the
# port clock rounds give early port registers later clocks, and on
# top-backend-24 the act_tuser inputs then missed hold by 16.8 ps at FF in
# the flow's extraction. In a first run of top-backend-24, delay cells before
# scan inputs made in this stage were left unconnected by the route
# (DRT-0297 after "pin not visited" on four nets), and insert_buffer's name
# search hung; both came from the swap stage's corrupted instance table
# (see eco_lock), not from the cells.
# The hold repair keeps the setup margin that flat timing needs (it read
# the top's own paths 5.5 ps worse than the flow on top-backend-24).
set repeat_setup_margin 8.0
set wire_slew_limit 300.0
set wire_repeater BUFx12f_ASAP7_75t_L
set locked [eco_lock]
set pins_before [net_pins]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin 10
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $repeat_setup_margin
set far_loads {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $block_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin ne "" && [get_property $pin slew_max] > $wire_slew_limit} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] > 0} {
    lappend far_loads [list $driver $pins]
  }
}
set repeaters 0
foreach entry $far_loads {
  lassign $entry driver pins
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
  set x [expr {round(($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0)}]
  set y [expr {round(($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0)}]
  set name swap_repeater_$repeaters
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $wire_repeater] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect [$driver getNet]
  [$inst findITerm Y] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "swap         %s at (%.1f, %.1f) um for %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [join [lmap iterm $pins {$iterm getName /}] ", "]]
  incr repeaters
}
puts "repeat       $repeaters wire repeaters"
eco_route_touched $locked $pins_before repeat

# The database is written before extraction, which drops the router's patches.
write_checkpoint repeat
read_extracted repeat
report_corner_timing repeat
report_clock_tree repeat
