source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
# The SDC is read after the extraction (see the wires stage).
read_db $out_dir/grid.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/grid.spef
}
read_timing_setup
report_corner_timing skew_routed
source flow/eco_procs.tcl
source $clock_balance_script

# EARLIEST BANK CLOCK PIN
# Flat clock on top-backend-25 read 103.1 ps of skew over both levels
# against 100 ps: from bank 3's registers at 412.1 ps to bank 1's SRAMs at
# 515.2 ps. The bank pins arrive from 229.2 ps (bank 3) to 279.4 ps
# (bank 1), each under its budget, and the latest sinks of the top and of
# banks 0 and 1 lie within 5 ps of each other, so only the earliest bank
# can move. A delay cell at its pin (top-backend-26) took 55 ps and, with
# the pin's load gone from clock_bank_2, clocked that buffer's top
# registers 10 ps earlier (setup -8.5 ps). Here the delay cells in front of
# the earliest bank's buffer take their slower threshold twins, which keep
# every pin and wire: the bank and the buffer's other loads move together
# by a few ps. In an OpenROAD session on top-backend-25's grid database,
# clock_bank_3's 78 top registers launched paths with at least 513 ps of
# setup at SS and captured with at least 13.0 ps of hold at FF, and
# bank 3's inputs kept 52.8 ps of hold at FF and its outputs 98.8 ps of
# setup at SS.
set skew_pin_window 40.0
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
    set iterm [$inst findITerm clk]
    lappend pins [list $iterm [get_property [get_pins [$iterm getName /]] arrival_max_rise]]
  }
}
set pins [lsort -real -index 1 $pins]
lassign [lindex $pins 0] earliest_pin earliest
set latest [lindex $pins end 1]
set swapped 0
if {$latest - $earliest > $skew_pin_window} {
  set buffer [[[$earliest_pin getNet] getFirstOutput] getInst]
  foreach inst [balance_chain [$buffer findITerm A]] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no master $twin_name for [$inst getName]"
    }
    $inst swapMaster $twin
    puts [format "skew         %s/clk at %.1f ps, %.1f ps before the latest bank pin: %s from %s to %s" \
      [[$earliest_pin getInst] getName] $earliest [expr {$latest - $earliest}] [$inst getName] $name $twin_name]
    incr swapped
  }
}
puts "skew         $swapped delay cells swapped"

# The swaps keep every pin and wire, so the extraction of the grid stage
# stands.
write_checkpoint skew
file copy -force $out_dir/grid.spef $out_dir/skew.spef
report_corner_timing skew
report_clock_tree skew
