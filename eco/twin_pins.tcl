# THRESHOLD TWINS KEEP THEIR WIRES
# The _L, _R and _SL twins of a cell share every pin and routing obstruction
# shape and differ only in their implant layers, so a cell that the repair
# swaps for its twin keeps its nets' wires. On final-bank-10 the
# repair swapped three cells, and the incremental route of their nine nets
# stopped three times on scan enable pins without access points (DRT-1231),
# then found about 4,800 violations on wires that it had not touched. Here a
# net is routed again only where a pin was added, removed or moved, or its
# cell took another footprint.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend list "[$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] $footprint"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# NETS WITHOUT WIRES
# The incremental global route takes the wires off the nets of every cell
# that the repair swapped, twins included. In final-bank-14's second eco run
# the repair only swapped four hold cells for their SLVT twins, so no net
# counted as touched, no detailed route ran, and sign-off found their eight
# nets open. A level's eco stage therefore also routes every signal net with
# two or more pins and no wires, and fails if one is left so.
proc unrouted_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Adds the nets without wires to the touched nets; returns their number.
proc add_unrouted_nets {} {
  global touched_nets
  set unrouted [unrouted_nets]
  foreach name $unrouted {
    if {[lsearch -exact $touched_nets $name] < 0} {
      lappend touched_nets $name
    }
  }
  puts "eco          [llength $unrouted] nets without wires, [llength $touched_nets] nets to route"
  return [llength $touched_nets]
}
