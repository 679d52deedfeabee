# Static IR drop of the top level at TT, from its routed database and
# parasitics. The sign-off command's own IR check cannot run at the top,
# because the 256x32 SRAMs of its power table sit inside the bank macros.
set ::env(LEVEL) gemv_top
set ::env(CORNERS) typical
if {![info exists ::env(OUT_DIR)]} {
  set ::env(OUT_DIR) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/checks/top_ir
}
set check_dir $::env(OUT_DIR)
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) [ord::thread_count]
}

proc fail {reason} {
  puts "FAIL top_ir $reason"
  exit 1
}

try {
  # LIMIT AND MACRO POWER
  set limits_file signoff/gemv_top.limits.toml
  set reader {import sys, tomllib; data = tomllib.load(open(sys.argv[1], "rb")); print(data["limits"]["ir_drop_pct"], data["power"]["macro_mw"]["fakeram_256x64"])}
  lassign [exec python3 -c $reader $limits_file] limit_pct sram_mw
  foreach value [list $limit_pct $sram_mw] {
    if {![string is double -strict $value] || $value <= 0} {
      fail "no usable limit or SRAM power in $limits_file"
    }
  }

  # The bank's power is its own measured figure, the last gemv_bank power_mw
  # row of the run table.
  set run_table runs/signoff.csv
  if {[info exists ::env(RUN_TABLE)]} {
    set run_table $::env(RUN_TABLE)
  }
  set handle [open $run_table]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  set header [split [lindex $rows 0] ,]
  set name_column [lsearch -exact $header name]
  set figure_column [lsearch -exact $header figure]
  set value_column [lsearch -exact $header value]
  if {$name_column < 0 || $figure_column < 0 || $value_column < 0} {
    fail "$run_table has no name, figure and value columns"
  }
  set bank_mw ""
  foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    if {[lindex $fields $name_column] eq "gemv_bank" && [lindex $fields $figure_column] eq "power_mw"} {
      set bank_mw [lindex $fields $value_column]
    }
  }
  if {![string is double -strict $bank_mw] || $bank_mw <= 0} {
    fail "no gemv_bank power_mw in $run_table"
  }

  # The bad-input target scales both macro figures by 100.
  set macro_scale 1.0
  if {[info exists ::env(MACRO_POWER_SCALE)]} {
    set macro_scale $::env(MACRO_POWER_SCALE)
  }
  if {![string is double -strict $macro_scale] || $macro_scale <= 0} {
    fail "MACRO_POWER_SCALE is not a positive number"
  }
  set macro_watts [dict create \
    gemv_bank [expr {$bank_mw * $macro_scale / 1000.0}] \
    fakeram_256x64 [expr {$sram_mw * $macro_scale / 1000.0}]]

  # DESIGN AT TT
  source flow/corners.tcl
  file mkdir $check_dir
  read_db $build_dir/gemv_top/final.odb
  read_spef $build_dir/gemv_top/final.spef
  # Functional mode with the tree built, so scan_en is held low
  set ::clock_tree_built 1
  read_sdc constraints/gemv_top.func.sdc

  set handle [open [string map {_SS_ _TT_} $flop_liberty]]
  set liberty_text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty_text -> supply_voltage]} {
    fail "no nominal voltage in the TT liberty"
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner typical
  set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typical

  # CELL POWER
  # The top's own cells take OpenSTA's power at TT with an activity of 0.2
  # transitions per clk cycle on every net. The clocks toggle at their own rate.
  set_power_activity -global -activity 0.2

  # MACRO POWER
  # Each macro gets its figure in place of its liberty power. The tool joins an
  # instance's supply pin to the grid at one node on each of its pin shapes, the
  # node on the macro's centre line, and spreads the current over those nodes.
  # A bank therefore draws from the middle of each of its M6 supply pins, not
  # along them, which overstates the drop near the bank's centre line.
  set block [ord::get_db_block]
  set macro_count [dict create]
  set macro_names [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {![dict exists $macro_watts $master_name]} {
      fail "no power figure for macro [$inst getName] ($master_name)"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master_name] -corner typical
    dict incr macro_count $master_name
    dict set macro_names [$inst getName] $master_name
  }
  foreach master_name [dict keys $macro_watts] {
    if {![dict exists $macro_count $master_name]} {
      fail "no $master_name instance in the top's layout"
    }
  }
  puts [format "top_ir: %d banks at %.2f mW, %d activation SRAMs at %.2f mW, supply %.2f V" \
    [dict get $macro_count gemv_bank] [expr {[dict get $macro_watts gemv_bank] * 1000.0}] \
    [dict get $macro_count fakeram_256x64] [expr {[dict get $macro_watts fakeram_256x64] * 1000.0}] \
    $supply_voltage]

  # FEED POINTS
  # No supply sources are given for the top, so every M7 strap is taken to be
  # fed from above, across the whole die. The feed points form a square array on
  # the straps: one at every strap pitch along each strap, each a square of the
  # strap's width, where straps of the level above would cross them. The
  # tool takes the nearest grid node when a square holds none.
  set dbu [$block getDbUnitsPerMicron]
  set drops [dict create]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $max_layer} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[llength $straps] < 2} {
      fail "$net_name has fewer than two $max_layer straps among its pins"
    }
    set straps [lsort -integer -index 0 $straps]
    set pitch [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
    set points 0
    set source_file $check_dir/$net_name.vsrc
    set handle [open $source_file w]
    foreach strap $straps {
      lassign $strap x_min y_min x_max y_max
      if {$y_max - $y_min < $x_max - $x_min} {
        fail "$net_name strap at x [expr {$x_min / double($dbu)}] is not vertical"
      }
      set x [expr {($x_min + $x_max) / 2.0 / $dbu}]
      set width [expr {($x_max - $x_min) / double($dbu)}]
      for {set y [expr {$y_min + $pitch / 2}]} {$y < $y_max} {incr y $pitch} {
        puts $handle [format "%.4f,%.4f,%.4f,%.4f" $x [expr {$y / double($dbu)}] $width \
          [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
        incr points
      }
    }
    close $handle
    puts [format "top_ir: %s fed at %d points on %d %s straps, %.2f um apart" \
      $net_name $points [llength $straps] $max_layer [expr {$pitch / double($dbu)}]]

    # SOLVE
    utl::teeStringBegin
    analyze_power_grid -net $net_name -corner typical -vsrc $source_file \
      -voltage_file $check_dir/$net_name.voltage.csv
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s*([-+0-9.eE]+) V} $report -> drop]} {
      fail "no worst-case drop in the report for $net_name"
    }
    dict set drops $net_name [expr {100.0 * $drop / $supply_voltage}]

    # Worst macro and worst cell, to locate the drop
    set worst [dict create macro {-1.0 none} cell {-1.0 none}]
    set handle [open $check_dir/$net_name.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] inst_name pin layer x y voltage
      set kind [expr {[dict exists $macro_names $inst_name] ? "macro" : "cell"}]
      set inst_drop [expr {abs($voltage - ($net_name eq "VDD" ? $supply_voltage : 0.0))}]
      if {$inst_drop > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $inst_drop "$inst_name at ($x, $y) um"]
      }
    }
    close $handle
    foreach kind {macro cell} {
      lassign [dict get $worst $kind] inst_drop place
      puts [format "top_ir: %s worst %-5s %.2f mV, %s" $net_name $kind [expr {$inst_drop * 1000.0}] $place]
    }
  }
} on error {message} {
  fail "stopped: $message"
}

# RESULT
# Left out: the drop inside the banks and SRAMs, which adds to this one, the
# resistance of the package and of the grid above M7, the current profile
# inside each macro, activity from simulation, and dynamic drop.
set word [expr {[dict get $drops VDD] <= $limit_pct && [dict get $drops VSS] <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s top_ir VDD %.2f%% VSS %.2f%% (limit %s%%)" $word [dict get $drops VDD] [dict get $drops VSS] $limit_pct]
if {$word ne "PASS"} {
  exit 1
}
