set out_dir $::env(OUT_DIR)
read_db $::env(BASE_DB)
set block [ord::get_db_block]

# BASE FLOORPLAN AS DEF
# Only the macros are kept among the components and the signal nets are left
# out, because the final netlist has other cells and nets, and the DEF reader
# stops on a net that it cannot find.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set full_def $out_dir/base_floorplan.full.def
write_def $full_def

set input [open $full_def]
set output [open $out_dir/base_floorplan.def w]
set section ""
set components {}
while {[gets $input line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line -> name]} {
    set section $name
    if {$section eq "COMPONENTS"} {
      puts $output "COMPONENTS [llength $macros] ;"
    }
    if {$section eq "SPECIALNETS"} {
      puts $output $line
    }
    continue
  }
  if {[regexp {^END (COMPONENTS|NETS|SPECIALNETS)} $line]} {
    if {$section ne "NETS"} {
      puts $output $line
    }
    set section ""
    continue
  }
  if {$section eq "NETS"} {
    continue
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      set keep [expr {[lsearch -exact $macros $name] >= 0}]
    }
    if {$keep} {
      puts $output $line
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $full_def
# The DEF has no core area, and the rows alone would give a narrower one.
set core [$block getCoreArea]
set handle [open $out_dir/base_floorplan.core w]
puts $handle "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $handle

puts "base floorplan: [llength $macros] macros, [llength [$block getRows]] rows, [llength [$block getBTerms]] pins"
