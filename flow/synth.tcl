yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl

# LIBRARIES
foreach lib [concat $liberty_files $sram_liberty_files] {
  read_liberty -lib -ignore_miss_func $lib
}

# ELABORATION
set rtl_files $::env(RTL_FILES)
set slang_args [list -D SYNTHESIS --top $top_module]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

# The slang black box leaves the bank's generate variables on its instances as
# parameters, which the netlist readers refuse, so they are taken off.
foreach module $black_boxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $top_module

# GENERIC SYNTHESIS
chformal -remove
synth -top $top_module -flatten -noabc
delete t:\$print

# Keep the RTL register names on the flops for equivalence.
yosys rename -wire
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
# ABC takes the script as written, so the delay target goes in here.
set handle [open flow/abc.script]
set abc_script [string map [list {{D}} $clock_period_ps] [read $handle]]
close $handle
set abc_script_file $out_dir/abc.script
set handle [open $abc_script_file w]
puts -nonewline $handle $abc_script
close $handle
abc -script $abc_script_file -constr $constraint_file \
  {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# TIE CELLS
hilomap -singleton \
  -hicell TIEHIx1_ASAP7_75t_$primary_vt H \
  -locell TIELOx1_ASAP7_75t_$primary_vt L
opt_clean -purge

# REPORTS
tee -o $out_dir/reports/synth_check.txt check
set stat_args $liberty_args
foreach lib $sram_liberty_files {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
