source flow/cts.tcl

# EARLY LAUNCH
# The tree builder gives every register the same arrival. In the final
# bank a few registers, such as the lane's step select, start hundreds of
# failing paths while their own inputs have hundreds of ps to spare, so
# their clock pins move up the tree past their leaf buffers.
estimate_parasitics -placement
set launch_insts {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $launch_insts $inst] < 0} {
    lappend launch_insts $inst
  }
}

proc input_slack {inst} {
  set slack 1e30
  foreach term {D SI} {
    set pin [get_pins [[$inst findITerm $term] getName /]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

set moved 0
foreach inst $launch_insts {
  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins [$clock_pin getName /]] arrival_max_rise]
  set slack [input_slack $inst]
  set net [$clock_pin getNet]
  set target NULL
  for {set level 0} {$level < $early_launch_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set gain [expr {$arrival - [get_property [get_pins [$input getName /]] arrival_max_rise]}]
    if {$gain + $early_launch_reserve > $slack} {
      break
    }
    set net [$input getNet]
    set target $net
    set target_gain $gain
  }
  if {$target eq "NULL"} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $target
  puts "early launch [$inst getName]: clock from [$target getName], [format %.1f $target_gain] ps earlier, input slack [format %.1f $slack] ps"
  incr moved
}
puts "early launch: $moved of [llength $launch_insts] launching registers moved"

# REPORTS
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts
write_checkpoint cts
