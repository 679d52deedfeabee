source flow/cts.tcl

# EARLY LAUNCH
# The tree builder gives every register the same arrival. In the final
# bank a few registers, such as the lane's step select, start hundreds of
# failing paths while their own inputs have hundreds of ps to spare, so
# their clock pins move up the tree past their leaf buffers. Paths within
# the window count as failing, because the placement estimate here reads
# the lane's paths about that much better than global routing does.
estimate_parasitics -placement
set launch_insts {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $early_launch_window] {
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

# Registers under one branch buffer share a buffer of their own at their
# centre, fed from the branch buffer's input, so that the upper net takes
# one more load and not a wire to every register.
set early_groups [dict create]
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
    if {$level == 0} {
      set branch [[$input getNet] getName]
    }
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
  dict lappend early_groups [list [$target getName] $branch] [list $clock_pin $target_gain $slack]
}

set moved 0
set index 0
dict for {key members} $early_groups {
  set target [$block findNet [lindex $key 0]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_launch_buffer] early_launch_$index]
  set early_net [odb::dbNet_create $block early_launch_clock_$index]
  $early_net setSigType CLOCK
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $early_net
  set x 0
  set y 0
  foreach member $members {
    lassign $member clock_pin gain slack
    lassign [[$clock_pin getInst] getLocation] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
    $clock_pin disconnect
    $clock_pin connect $early_net
    puts "early launch [[$clock_pin getInst] getName]: from [$target getName] through early_launch_$index, input slack [format %.1f $slack] ps"
    incr moved
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "early launch: $moved of [llength $launch_insts] launching registers moved, on $index buffers"

# REPORTS
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts
write_checkpoint cts
