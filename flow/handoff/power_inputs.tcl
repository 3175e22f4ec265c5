# Feed points of each rail, from the sources of a power file written by
# scripts/power_sources.tcl, as a dict of {x y} lists in um.
proc feed_points {file} {
  set in [open $file]
  set rail ""
  set feeds {}
  foreach line [split [read $in] \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> rail]} {
      continue
    }
    if {$rail eq ""} {
      continue
    }
    if {[regexp {^\s*\]\s*$} $line]} {
      set rail ""
    } elseif {[regexp {^\s*\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\],?\s*$} $line -> layer x y]} {
      if {$layer ne "M9"} {
        error "feed point of $rail on $layer, not on the M9 straps: [string trim $line]"
      }
      dict lappend feeds $rail [list $x $y]
    } else {
      error "unreadable feed point of $rail in $file: [string trim $line]"
    }
  }
  close $in
  foreach rail {VDD VSS} {
    if {![dict exists $feeds $rail]} {
      error "no feed points for $rail in $file"
    }
  }
  return $feeds
}

# Write power of each macro master in mW, from a limits file.
proc macro_write_power {file} {
  set in [open $file]
  set power {}
  foreach line [split [read $in] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $line -> master milliwatts]} {
      dict set power $master $milliwatts
    }
  }
  close $in
  if {![dict size $power]} {
    error "no macro write power in $file"
  }
  return $power
}
