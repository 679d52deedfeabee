source flow/open.tcl
read_checkpoint gplace

set block [ord::get_db_block]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# SYNCHRONIZER FIRST STAGES
set scan_report $out_dir/reports/scan.txt
if {![file exists $scan_report]} {
  error "$scan_report is missing, the scan stage writes it"
}
set sync_first_stages {}
set handle [open $scan_report]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "sync_first_stage"} {
    lappend sync_first_stages [lindex $line 1]
  }
}
close $handle

# CLOCK OF EACH FLOP
# The clock pin is followed back through clock gates, buffers and inverters
# to an input port. Before the tree is built that is at most a few cells.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  dict lappend flops_by_clock $clock [list $inst {*}[center $inst]]
}

# CHAIN ENTRIES
# A chain enters at its scan_in port. Where that port feeds a block's scan_in
# pin, the chain enters the top's flops at the block's matching scan_out pin.
proc chain_entry {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set location [port_center $bterm]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[$inst isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      set exit [$inst findITerm "scan_out\[$bit\]"]
      lassign [$exit getAvgXY] found x y
      return [list [$exit getNet] [list $x $y] "[$inst getName]/scan_out\[$bit\]"]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return [list [$bterm getNet] $location [$bterm getName]]
}

# CHAIN ORDER
# Cheapest insertion between the two fixed ends, farthest flops first, so that
# the path leaves the entry and comes back to the scan_out port.
proc order_chain {flops start finish} {
  set sorted {}
  foreach flop $flops {
    lappend sorted [list [distance $start [lrange $flop 1 2]] {*}$flop]
  }
  set xs [list [lindex $start 0] [lindex $finish 0]]
  set ys [list [lindex $start 1] [lindex $finish 1]]
  set insts [list {} {}]
  foreach flop [lsort -integer -decreasing -index 0 $sorted] {
    lassign $flop -> inst x y
    set best_cost {}
    set best_index 1
    set index 1
    set previous_x [lindex $xs 0]
    set previous_y [lindex $ys 0]
    foreach next_x [lrange $xs 1 end] next_y [lrange $ys 1 end] {
      set cost [expr {abs($x - $previous_x) + abs($y - $previous_y) + abs($next_x - $x) + abs($next_y - $y)
                      - abs($next_x - $previous_x) - abs($next_y - $previous_y)}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      set previous_x $next_x
      set previous_y $next_y
      incr index
    }
    set xs [linsert $xs $best_index $x]
    set ys [linsert $ys $best_index $y]
    set insts [linsert $insts $best_index $inst]
  }
  return [lrange $insts 1 end-1]
}

# STITCHING
# Segments of equal length are cut along x and paired with the chains in the
# x order of their entries, so that each segment lies near the bank that it
# follows.
set report {}
dict for {clock chains} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set entries {}
  foreach chain $chains {
    lappend entries [list $chain {*}[chain_entry $chain]]
  }
  set entries [lsort -integer -index {2 0} $entries]
  set count [llength $chains]
  set total [llength $flops]

  for {set segment 0} {$segment < $count} {incr segment} {
    lassign [lindex $entries $segment] chain entry_net entry_location entry_name
    set first [expr {$segment * $total / $count}]
    set last [expr {($segment + 1) * $total / $count - 1}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set exit_location [port_center $scan_out]
    set order [order_chain [lrange $flops $first $last] $entry_location $exit_location]
    if {[llength $order] == 0} {
      error "chain $chain of $clock has no flops"
    }

    # A synchronizer first stage never ends a chain, so the last flop that is
    # not one moves to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {[lsearch -exact $sync_first_stages [[lindex $order $index] getName]] < 0} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set net $entry_net
    set location $entry_location
    set wire 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      set wire [expr {$wire + [distance $location [center $inst]]}]
      set location [center $inst]
    }
    set wire [expr {$wire + [distance $location $exit_location]}]

    # The scan_out port loses its tie cell and takes the last QN, through a
    # buffer at the port where the level sets one, so that no flop drives the
    # port directly.
    set port_net [$scan_out getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block scan_out_$chain]
      $scan_out connect $port_net
    }
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    if {[info exists scan_out_buffer]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      lassign $exit_location x y
      $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setPlacementStatus PLACED
    } else {
      $scan_out disconnect
      odb::dbNet_destroy $port_net
      $scan_out connect $net
    }

    set line [format "%-6s %-5s %-20s %6d %9.1f  %s  %s" $chain $clock $entry_name [llength $order] \
      [ord::dbu_to_microns $wire] [[lindex $order 0] getName] [[lindex $order end] getName]]
    lappend report $line
    puts "scan chain $line"
  }
}

# UNUSED TIE CELLS
set dropped 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr dropped
}
puts "dropped $dropped unused tie cells"

# CHECKS
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan flop [$inst getName] still shifts into itself"
  }
}

set handle [open $out_dir/reports/scan_chains.txt w]
puts $handle [format "%-6s %-5s %-20s %6s %9s  %s  %s" chain clock entry flops wire_um first last]
puts $handle [join $report \n]
close $handle

write_checkpoint stitch
