# Insertion and skew of the core clock at every loaded corner, to register and
# SRAM clock pins, with the SDC's derates. A line each goes to the log.
proc report_clock_tree {name} {
  global out_dir corners insertion_budget
  set report $out_dir/reports/$name.clock.txt
  set handle [open $report w]
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    puts $handle "corner $corner"
    puts $handle $text
    if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> earliest latest spread]} {
      puts "[format %-12s $name] [format %-8s $corner] clock arrival $earliest to $latest ps, spread $spread ps"
    }
  }

  # The SDC's driving cell on the clock port stands for the last buffer of the
  # level above, so the level's own insertion counts from the pin. These
  # figures are late arrivals at the slow corner.
  set pin_arrival 1e30
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
    set pin_arrival [expr {min($pin_arrival, [get_property $pin arrival_max_rise])}]
  }
  set earliest 1e30
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set line "[format %-12s $name] late arrival at the clk pin [format %.1f $pin_arrival] ps, at the sinks [format %.1f $earliest] to [format %.1f $latest] ps, insertion from the pin [format %.1f [expr {$latest - $pin_arrival}]] ps (budget $insertion_budget), skew [format %.1f [expr {$latest - $earliest}]] ps"
  puts $line
  puts $handle $line

  # Clock pins of hardened blocks, whose own tree follows
  global block_masters
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      set line "[format %-12s $name] [$inst getName]/clk late arrival [format %.1f $arrival] ps, [format %.1f [expr {$arrival - $pin_arrival}]] ps from the clk pin"
      puts $line
      puts $handle $line
    }
  }
  close $handle
}
