# FLAT DESIGN
# Read as the flat timing check reads it, in the functional mode at SS with
# the SDC's derates and the tree built.
set check_name flat_clock
set design_only 1
set ::env(MODE) func
set ::env(CORNER) slow
source [file join [file dirname [info script]] flat_timing.tcl]

# BUDGETS
# Late arrivals in ps, from Powellite-GEMV plan, section Clocking. The plan
# shares out the two segments without the 5% derate, and they are held here
# to derated figures, which is stricter.
set insertion_budget 595.0
set bank_pin_budget 280.0
set bank_tree_budget 285.0
set skew_budget 100.0

set failures 0
set lines {}
proc item {name value budget detail} {
  global failures lines
  set word [expr {$value <= $budget ? "PASS" : "FAIL"}]
  if {$word eq "FAIL"} {
    incr failures
  }
  set line [format "%s %-16s %6.1f ps, budget %.0f, %s" $word $name $value $budget $detail]
  puts $line
  lappend lines $line
}

# A hierarchical pin has no timing node, so a clock pin's arrival is taken
# at the nearest cell on its net, as the flow's own clock report does.
proc pin_arrival {net_name} {
  set arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    set time [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $time < $arrival} {
      set arrival $time
    }
  }
  if {$arrival eq ""} {
    fail "no cell on the clock net $net_name"
  }
  return $arrival
}

# SINKS
# Register and SRAM clock pins of clk, at both levels
set sinks {}
set macro_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend sinks [list [get_full_name $pin] $arrival]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_count
  }
}
if {![llength $sinks]} {
  fail "clk reaches no register"
}
set sinks [lsort -real -decreasing -index 1 $sinks]
set handle [open $out_dir/arrivals.txt w]
foreach sink $sinks {
  puts $handle [format "%8.1f %s" [lindex $sink 1] [lindex $sink 0]]
}
close $handle
lassign [lindex $sinks 0] latest_pin latest
lassign [lindex $sinks end] earliest_pin earliest
puts [format "clk reaches %d clock pins, %d of them on SRAMs, late arrivals in %s/arrivals.txt" \
  [llength $sinks] $macro_count $out_dir]

# INSERTION
set clock_pin [pin_arrival clk]
item insertion [expr {$latest - $clock_pin}] $insertion_budget \
  [format "clk pin at %.1f ps to %s at %.1f ps" $clock_pin $latest_pin $latest]

# BANKS
foreach bank [get_cells -filter "ref_name == gemv_bank" *] {
  set name [get_full_name $bank]
  set bank_pin [pin_arrival $name/clk]
  set bank_latest ""
  foreach sink $sinks {
    if {[string match $name/* [lindex $sink 0]]} {
      set bank_latest $sink
      break
    }
  }
  if {$bank_latest eq ""} {
    fail "clk reaches no register in $name"
  }
  lassign $bank_latest bank_latest_pin bank_latest_time
  item "$name pin" [expr {$bank_pin - $clock_pin}] $bank_pin_budget \
    [format "from the clk pin to %s/clk at %.1f ps" $name $bank_pin]
  item "$name tree" [expr {$bank_latest_time - $bank_pin}] $bank_tree_budget \
    [format "to %s at %.1f ps" $bank_latest_pin $bank_latest_time]
}

# SKEW
item skew [expr {$latest - $earliest}] $skew_budget \
  [format "late arrivals from %.1f ps at %s to %.1f ps at %s" $earliest $earliest_pin $latest $latest_pin]

# The skew of actual launch and capture pairs, with uncertainty and CRPR, is
# reported beside the budget, which binds the spread above.
set path_skew {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [sta::redirect_string_end]
  if {![regexp "Clock clk\n.*?\n *(\[-0-9.\]+) $check skew" $text -> value]} {
    fail "report_clock_skew -$check gives no skew for clk"
  }
  lappend path_skew "$check $value ps"
  set handle [open $out_dir/clock_skew.txt [expr {$check eq "setup" ? "w" : "a"}]]
  puts $handle $text
  close $handle
}
set line "path skew of clk between launch and capture: [join $path_skew {, }]"
puts $line
lappend lines $line

set handle [open $out_dir/summary.txt w]
puts $handle [join $lines "\n"]
close $handle
if {$failures} {
  fail "$failures of [expr {[llength $lines] - 1}] clock figures over budget"
}
puts "flat_clock: PASS"
exit 0
