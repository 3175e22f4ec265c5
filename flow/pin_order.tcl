# West edge order of the capture neighbor, from north to south. Each channel
# brings its capture bus and then its command-address bus, bits in port order.
proc west_pin_order {} {
  set order {}
  foreach channel {0 1 2 3} {
    lappend order cap${channel}_valid cap${channel}_first
    for {set bit 0} {$bit < 128} {incr bit} { lappend order "cap${channel}_dq\[$bit\]" }
    for {set bit 0} {$bit < 16} {incr bit} { lappend order "cap${channel}_dmi\[$bit\]" }
    for {set bit 0} {$bit < 16} {incr bit} { lappend order "cap${channel}_par\[$bit\]" }
    lappend order ca${channel}_valid
    for {set bit 0} {$bit < 14} {incr bit} { lappend order "ca${channel}_bits\[$bit\]" }
  }
  return $order
}
