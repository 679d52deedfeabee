source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint trim
foreach corner $corners {
  read_spef -corner $corner $out_dir/trim.spef
}
report_corner_timing swap_routed
source flow/vt_swap.tcl

# THRESHOLD SWAPS ON THE LAST WIRES
# The trim stage's route changes the split leaves' wires and those of the
# cells that legalization moved, after its swaps. Here the swaps run once
# more on that stage's extraction, with the same targets (see the trim
# stage), and hold misses at FF take slower twins.
set vt_tried [dict create]
set vt_swapped {}
set block_inputs [get_pins -of_objects [get_cells -filter "ref_name==gemv_bank"] -filter "direction==input"]
vt_swap_slew 300.0 5.0
vt_swap_setup 5.0 5.0 40
vt_swap_setup 75.0 5.0 40 $block_inputs
vt_swap_hold 5.0 5.0 5

# INPUT PORTS
# Sign-off reads the input ports' budgets about 20 ps tighter than this SDC
# (top-signoff-10: fill_bank[0] at -25.0 ps, here -4.6 ps), on paths that
# three rounds of hold repair filled with delay buffers. Those paths swap
# towards SLVT up to a target of 30 ps.
set port_captures {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 30.0] {
  lappend port_captures [get_property $path endpoint]
}
if {[llength $port_captures] > 0} {
  vt_swap_setup 30.0 5.0 40 $port_captures
}
puts "swap         [llength $vt_swapped] cells swapped"
foreach swap $vt_swapped {
  puts "swap         $swap"
}

# LAST SLEW AND SCAN HOLD
# A long wire to two banks' fill pins (0.355 ns at sign-off) needs a
# repeater, and a scan input next to its chain's previous flop needs a delay
# cell, which no swap gives. Every other cell is locked, so that only the
# new cells move and only their nets are routed again.
source flow/eco_procs.tcl
set scan_hold_buffer HB1xp67_ASAP7_75t_L
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set pins_before [net_pins]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin 10
set scan_holds 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    insert_buffer -buffer_cell $scan_hold_buffer -load_pins $pin -buffer_name swap_scan_hold_$scan_holds \
      -net_name swap_scan_hold_${scan_holds}_net
    incr scan_holds
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
global_route -end_incremental
puts "swap         $scan_holds scan hold cells, [llength $touched_nets] nets routed again"
if {[llength $touched_nets] > 0 && [route_eco 8 $droute_end_iteration] > 0} {
  write_checkpoint swap_failed
  error "the swap stage's route ended with violations, see reports/eco.drc.rpt"
}
write_checkpoint swap
report_corner_timing swap
report_clock_tree swap
