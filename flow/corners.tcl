set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl
source flow/$level/backend.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}

# The kit's file names differ only in the process letters. The SRAMs have a
# typical view alone, which every corner reads under the SDC's macro derate.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_process {slow SS typical TT fast FF}
define_corners {*}$corners
source $kit_dir/liberty_suppressions.tcl
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach lib $liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
  }
  foreach lib $sram_liberty_files {
    read_liberty -corner $corner $lib
  }
  foreach pattern $block_corner_liberty {
    read_liberty -corner $corner [format $pattern $corner]
  }
}

proc read_checkpoint {stage} {
  global out_dir
  read_db $out_dir/$stage.odb
  read_timing_setup
}

# The shift enable stays free, as in the placement stages, so that hold repair
# sees the shift paths too.
proc read_timing_setup {} {
  global kit_dir dont_use_cells clock_wire_layer
  set_dont_use $dont_use_cells
  set ::scan_en_free 1
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-[0-9]+\][^\n]*not found} $messages line]} {
    error "the SDC names an object that does not exist: $line"
  }
  # scan_en is held at 0 in functional mode and moves only in shift mode at
  # 10 ns, so its paths keep their hold checks but lose the setup check
  # against the 888.8 ps clock.
  set_false_path -setup -from [get_ports scan_en]
  source $kit_dir/setRC.tcl
  # The tree is routed on M4 to M6, so its wires are estimated as M5 and not
  # at the kit's average clock resistance of 51 ohm/um.
  set_wire_rc -clock -layer $clock_wire_layer
}

proc write_checkpoint {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

proc check_constraints {name} {
  global out_dir
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  set handle [open $out_dir/reports/$name.check_setup.txt w]
  puts $handle $messages
  close $handle
  if {$messages ne ""} {
    error "check_setup is not clean after $name, see reports/$name.check_setup.txt"
  }
}

# Setup and hold of every loaded corner, a line each in the log and the worst
# paths in reports/NAME.timing.txt.
proc report_corner_timing {name} {
  global out_dir corners
  set report $out_dir/reports/$name.timing.txt
  set handle [open $report w]
  close $handle
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set line "[format %-12s $name] [format %-8s $corner] WNS [format %.1f $setup] TNS [format %.1f $tns] hold [format %.1f $hold]"
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
  }
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $report
  }
}
