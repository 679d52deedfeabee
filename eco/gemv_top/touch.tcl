# FINAL TOP: LAST FIXES ON THE ROUTED DATABASE
# final-top-signoff-1 on final-top-5 failed two items:
# * hold at FF by 0.16 ps on one scan path, u_reduce.u_add.shift_q[15] to
#   the SI pin of u_fill.bus_data[367], which the retime stage's hold repair
#   left (RSZ-0064);
# * the bank's abstract: the top's database still holds the base bank's
#   master, which has no obstructions on the SLVT implant layers, while the
#   final bank's LEF has them over the whole core, as on the other implants.
# Here the bank master takes the LEF's implant obstructions, every hold
# endpoint under the margin gets a delay cell in front of its pin, and the
# touched nets are routed as in the eco stage.
source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_db $out_dir/retime.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/retime.spef
}
read_timing_setup
report_corner_timing touch_start
source flow/eco_procs.tcl
source eco/twin_pins.tcl
source eco/marker_cells.tcl

# BANK MASTER
# Each obstruction of the final bank's LEF on a layer that the master lacks
# is added to the master.
set bank_lef [lindex $block_lefs 0]
set handle [open $bank_lef]
set lef_text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END} $lef_text -> obstructions]} {
  error "$bank_lef has no OBS section"
}
set master [[ord::get_db] findMaster gemv_bank]
set present {}
foreach box [$master getObstructions] {
  lappend present [[$box getTechLayer] getName]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added 0
set layer ""
foreach line [split $obstructions "\n"] {
  if {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {[regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1] && [lsearch -exact $present $layer] < 0} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "the bank LEF names layer $layer, which the technology lacks"
    }
    odb::dbBox_create $master $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr added
  }
}
puts "touch        $added obstructions added to the gemv_bank master"

# HOLD
# Every endpoint with less than 1 ps of hold slack gets the smallest delay
# cell in front of its pin.
set pins_before [net_pins]
global_route -start_incremental
set hold_cell HB1xp67_ASAP7_75t_R
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 1.0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name touch_hold_$index -net_name touch_hold_net_$index
  puts "touch        [get_full_name $pin]: [format %.1f [get_property $path slack]] ps, delay cell $hold_cell"
  incr index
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
global_route -end_incremental -congestion_report_file $out_dir/reports/touch.congestion.rpt
set touched [add_unrouted_nets]
# The route ends in a new OpenROAD process (eco/gemv_top/route_end.tcl),
# which writes the stage's database and reports.
route_first touch 10 $touched
