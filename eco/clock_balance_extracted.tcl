# BALANCE ON THE EXTRACTION
# OpenSTA drops the SPEF parasitics of a net whose pins change, so the base
# balance times the nets that it edits without wires and reads their groups
# early. The SPEF is read again before a changed group is measured, once a
# round, and before the report.
rename balance_insert balance_insert_unread
rename balance_remove balance_remove_unread
rename balance_mean balance_mean_unread
rename balance_report balance_report_unread
rename balance_split_leaves balance_split_leaves_unread

set ::balance_edited 0
set ::balance_measured [dict create]
set ::balance_readings 0

proc balance_read_extraction {} {
  global corners balance_spef
  foreach corner $corners {
    read_spef -corner $corner $balance_spef
  }
  set ::balance_edited 0
  set ::balance_measured [dict create]
  incr ::balance_readings
}

proc balance_insert {control master_name} {
  set ::balance_edited 1
  return [balance_insert_unread $control $master_name]
}

proc balance_remove {control} {
  set ::balance_edited 1
  balance_remove_unread $control
}

proc balance_split_leaves {limit} {
  set split [balance_split_leaves_unread $limit]
  if {$split > 0} {
    balance_read_extraction
  }
  return $split
}

# a group measured twice since the last reading starts a new round
proc balance_mean {iterms} {
  set key [[lindex $iterms 0] getName /]
  if {$::balance_edited && [dict exists $::balance_measured $key]} {
    balance_read_extraction
  }
  dict set ::balance_measured $key 1
  return [balance_mean_unread $iterms]
}

proc balance_report {stage groups bank_groups target bank_target pin_arrival} {
  if {$::balance_edited} {
    balance_read_extraction
  }
  puts [format "%-12s clock balance read the extraction %d times" $stage $::balance_readings]
  return [balance_report_unread $stage $groups $bank_groups $target $bank_target $pin_arrival]
}
