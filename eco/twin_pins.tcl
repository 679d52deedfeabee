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
