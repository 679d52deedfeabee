# Worst setup slack at SS of each register group of one level, from its
# routed database and extracted parasitics. The groups are the pipeline
# registers by name, with bit indices and hierarchy indices dropped.
set level $::env(LEVEL)
set ::env(OUT_DIR) [file dirname $::env(ODB)]
set ::env(CORNERS) slow
source flow/corners.tcl
set ::clock_tree_built 1
read_db $::env(ODB)
read_timing_setup
read_spef $::env(SPEF)

set out_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/checks/stage_slack
file mkdir $out_dir
set report $out_dir/$level.txt

# GROUPS
set worst [dict create]
set count [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\$[^.]*} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\\} $name {} name
  set group [join [lrange [split $name .] 0 3] .]
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  dict incr count $group
}
if {[dict size $worst] == 0} {
  puts "stage_slack: FAIL, no timed register endpoints in $::env(ODB)"
  exit 1
}

# REPORT
set handle [open $report w]
set failed 0
foreach group [lsort -command {apply {{a b} {
  global worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
  set slack [dict get $worst $group]
  puts $handle [format "%-56s %6d endpoints  worst %8.1f ps" $group [dict get $count $group] $slack]
  if {$slack < 0} {
    incr failed
  }
}
close $handle
puts "stage_slack: $level [dict size $worst] groups, [expr {[tcl::mathop::+ {*}[dict values $count]]}] endpoints, see $report"
if {$failed > 0} {
  puts "stage_slack: FAIL, $failed groups with negative setup slack at SS"
  exit 1
}
puts "stage_slack: PASS"
