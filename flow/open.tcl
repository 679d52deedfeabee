set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat $liberty_files $sram_liberty_files $block_liberty_files] {
  read_liberty $lib
}

proc read_checkpoint {stage} {
  global out_dir
  read_db $out_dir/$stage.odb
  read_timing_setup
}

# The SDC carries the derates. Its shift enable stays free in the flow, so
# that repair sees the shift paths too.
proc read_timing_setup {} {
  global kit_dir dont_use_cells
  set_dont_use $dont_use_cells
  set ::scan_en_free 1
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-[0-9]+\][^\n]*not found} $messages line]} {
    error "the SDC names an object that does not exist: $line"
  }
  # scan_en is held at 0 in functional mode and moves only in shift mode at
  # 10 ns, so its paths keep their hold checks here but lose the setup check
  # against the 888.8 ps clock.
  set_false_path -setup -from [get_ports scan_en]
  source $kit_dir/setRC.tcl
}

proc write_checkpoint {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

# An unconstrained endpoint or an unclocked register stops the flow.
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

proc report_timing_summary {name} {
  global out_dir
  set report $out_dir/reports/$name.timing.txt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  puts "[format %-12s $name] WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
}
