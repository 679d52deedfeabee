source flow/open.tcl
read_checkpoint scan
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# NETLIST CLEAN-UP
# The synthesis buffers are sized without wires, so they go, and ports get
# their own buffers.
remove_buffers
buffer_ports

# The placer's own repair strings the scan enable through a chain of buffers,
# so the net is left alone here and gets a tree once the flops have a place.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable_name [[[$inst findITerm SE] getNet] getName]
    break
  }
}
set_dont_touch [get_nets $scan_enable_name]

# GLOBAL PLACEMENT
set place_args [list -timing_driven -density $place_density]
if {$place_routability} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args

# SCAN ENABLE TREE
# The loads are split in halves across x and y in turn until a group is small
# enough for one buffer at its centre, then the same is done to the buffers.
proc split_by_place {loads limit {axis 1}} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -real -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  set next_axis [expr {3 - $axis}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$middle - 1}]] $limit $next_axis] \
    [split_by_place [lrange $sorted $middle end] $limit $next_axis]]
}

unset_dont_touch [get_nets $scan_enable_name]
set scan_enable_net [$block findNet $scan_enable_name]
set tree_level 0
while {[llength [$scan_enable_net getITerms]] > $scan_enable_fanout + 1} {
  if {$tree_level > 6} {
    error "the scan enable tree does not converge"
  }
  set loads {}
  foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName /] $x $y]
    }
  }
  set index 0
  foreach group [split_by_place $loads $scan_enable_fanout] {
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $group {
      lappend pins [sta::find_pin [lindex $load 0]]
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set count [llength $group]
    set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
    insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins -location $location \
      -buffer_name scan_enable_${tree_level}_$index -net_name scan_enable_net_${tree_level}_$index
    incr index
  }
  incr tree_level
}
puts "scan enable tree of $tree_level levels"

# TIE CELLS
# One tie cell for each load, placed beside it, so that no constant net spans the die.
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_high_cell/H]
global_connect

# REPORTS
estimate_parasitics -placement
report_timing_summary gplace
check_constraints gplace
write_checkpoint gplace
