# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD build]
set mode [setting MODE func]
set corner [setting CORNER slow]
set top_netlist [setting TOP_NETLIST $build/gemv_top/final.v]
set bank_netlist [setting BANK_NETLIST $build/gemv_bank/final.v]
set top_spef [setting TOP_SPEF $build/gemv_top/final.spef]
set bank_spef [setting BANK_SPEF $build/gemv_bank/final.spef]
set sdc_file [setting SDC_FILE constraints/gemv_top.$mode.sdc]
if {![info exists check_name]} {
  set check_name flat_timing
}
set out_dir [setting OUT_DIR $build/checks/$check_name]
file mkdir $out_dir

proc fail {message} {
  global check_name mode corner
  puts "$check_name $mode $corner: FAIL, $message"
  exit 1
}

foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set corner_process {slow SS typical TT fast FF}
if {![dict exists $corner_process $corner]} {
  fail "no corner $corner, only [dict keys $corner_process]"
}

# Fill, decap and tap cells have no timing view, so the netlist reader makes
# them black boxes. Any other message while reading fails the check.
set physical_cells {^(FILLER|DECAP|TAPCELL)}

proc read_quietly {what script} {
  global physical_cells
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$what: $message"
  }
  set messages {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning 198: .* module (\S+) not found} $line -> master] && [regexp $physical_cells $master]} {
      continue
    }
    if {[string trim $line] ne ""} {
      lappend messages $line
    }
  }
  if {[llength $messages] > 1} {
    fail "$what: [lindex $messages 0] and [expr {[llength $messages] - 1}] more messages"
  } elseif {[llength $messages]} {
    fail "$what: [lindex $messages 0]"
  }
}

# LIBRARIES
# One corner a session, because with several loaded the views mix. The
# SRAMs have a typical view only, which the SDC derates.
source flow/kit.tcl
set process [dict get $corner_process $corner]
# The kit's cells report an output timing group that OpenSTA ignores.
suppress_msg 1212
set flavour_files $liberty_files
foreach lib $liberty_files {
  if {[string match *_LVT_* $lib]} {
    lappend flavour_files [string map {_LVT_ _SLVT_} $lib]
  }
}
read_quietly "Liberty at $corner" {
  foreach lib $flavour_files {
    read_liberty [string map [list _SS_ _${process}_] $lib]
  }
  foreach lib $sram_liberty_files {
    read_liberty $lib
  }
}

# NETLISTS
read_quietly "netlists" {
  read_verilog $top_netlist
  read_verilog $bank_netlist
  link_design gemv_top
}
set banks [get_cells -quiet -filter "ref_name == gemv_bank" *]
if {![llength $banks]} {
  fail "$top_netlist places no gemv_bank"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    fail "[get_full_name $bank] is not linked to the netlist in $bank_netlist"
  }
}

# PARASITICS
# The top's SPEF goes first. A bank's SPEF read with -path then joins each
# port net to the top's at the bank pin, while the other order keeps only
# the top's side of those nets.
read_quietly "parasitics" {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }
}

# Only a driver without a load may stay unannotated, such as an unused input
# or an SRAM's unused data bit.
proc has_loads {name} {
  if {[string first / $name] < 0} {
    set driver ""
    set net [get_nets -quiet $name]
  } else {
    set driver [get_full_name [get_pins $name]]
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] ne $driver} {
      return 1
    }
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set partial ""
set unannotated {}
set partial_pins {}
set section ""
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers?\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers?\.$} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[has_loads $name]} {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ {1,2}(\S+)$} $line -> name]} {
    lappend partial_pins $name
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$partial eq ""} {
  fail "the annotation report gives no count of partially annotated drivers"
}
if {$partial > 0 || [llength $unannotated]} {
  fail "[llength $unannotated] driven nets without parasitics ([lrange $unannotated 0 2]),\
    $partial partly annotated ([lrange $partial_pins 0 2])"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_quietly "$sdc_file" {
  read_sdc $sdc_file
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. The enable is left
# free instead, so shift and functional paths are both timed at 10 ns.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  fail "[lindex [split $text "\n"] 0] after reading $sdc_file"
}

if {[info exists design_only]} {
  return
}

# SLACK
proc worst_path {min_max} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no constrained $min_max path"
  }
  set end [lindex $ends 0]
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set setup_path [worst_path max]
set hold_path [worst_path min]
set verdict [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]

set line [format "%s %-5s %-7s setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps, worst setup %s, worst hold %s" \
  $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $setup_path $hold_path]
puts $line
set handle [open $out_dir/$mode.$corner.txt w]
puts $handle $line
close $handle

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/$mode.$corner.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $out_dir/$mode.$corner.paths.txt

if {$verdict eq "FAIL"} {
  fail "negative slack, see $out_dir/$mode.$corner.paths.txt"
}
exit 0
