read_db $::env(LPC_HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Every signal pin with its edge and center, and every supply strap with its
# center, in um from the die's lower left corner.
set out [open $::env(LPC_HANDOFF_OUT) w]
puts $out "pin,direction,edge,layer,x,y"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [format "%s,supply,top,%s,%.3f,%.3f" [$bterm getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins, expected one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edge [expr {
    [$box xMin] <= [$die xMin] ? "west" :
    [$box xMax] >= [$die xMax] ? "east" :
    [$box yMax] >= [$die yMax] ? "north" :
    [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  puts $out [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
    $edge [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $out
