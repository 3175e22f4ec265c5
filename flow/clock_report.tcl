# insertion delay at each corner
foreach corner $::env(CORNERS) {
  report_clock_latency -clocks [all_clocks] -scenes $corner
}

# macros against the registers that drive them
set lead_sum 0.0
set latest 0.0
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set total 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set launch [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $launch] != 1} {
      continue
    }
    set total [expr {$total + [get_property $launch arrival_max_rise]}]
    incr count
  }
  if {$count} {
    set lead [expr {$total / $count - $arrival}]
    set lead_sum [expr {$lead_sum + $lead}]
    puts [format "clock report: %s clock at %.1f ps, %.1f ps ahead of %d launching registers" \
      $name $arrival $lead $count]
  }
}
puts [format "clock report: latest macro clock at %.1f ps" $latest]
