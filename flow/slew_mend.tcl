# Slew mend of the routed-database ECO
# In the ECO's session repair_design judges every net without parasitics
# (EST-0027), so a routed net whose wire is slow stays over the limit. In
# the release 1.1 trial one net stayed after both rounds: a BUFx10 drove 19
# parity-tree inputs over about 55 um of low metal, 15 ps at the driver and
# up to 326 ps at the far loads at FF (limit 320 ps), which sign-off failed.
# The mend reads the extraction that the session has loaded: on each net
# with an input over the limit at any corner, every input within the
# margin of the limit is moved to a buffer halfway from the driver to the
# centroid of those inputs, so that each half of the wire carries half the
# length. The ECO's routing step then places
# the buffer and routes the nets that it touched.
#
#     lpc_slew_mend LIMIT MARGIN BUFFER_CELL
#
# LIMIT and MARGIN are in the library's time unit (ps). It returns the
# number of buffers inserted and prints each one.
proc lpc_slew_mend {limit margin buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]

  # input pins by net
  set loads [dict create]
  set unparsed 0
  set skipped {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      incr unparsed
      puts "slew mend: unparsed line '$line'"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      lappend skipped $name
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend loads [get_full_name $net] $name
  }
  if {$unparsed > 0} {
    error "slew mend: $unparsed lines of the slew report not parsed"
  }
  foreach name $skipped {
    puts "slew mend: $name is no cell input, left to repair_design"
  }

  set count 0
  foreach net_name [lsort [dict keys $loads]] {
    set dbnet [$block findNet $net_name]
    # every input of the net within the margin goes with the violators
    set names {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit - $margin} {
        lappend names [get_full_name $pin]
      }
    }
    set names [lsort $names]
    if {[$dbnet getSigType] eq "CLOCK"} {
      puts "slew mend: $net_name is a clock net, left alone"
      continue
    }
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "slew mend: $net_name has no cell driver, left alone"
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    foreach name $names {
      set iterm [$block findITerm $name]
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $names]
    set x [expr {($dx + $sx / double($n)) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / double($n)) / 2.0 / $dbu}]
    incr count
    # insert_buffer appends a number to both names
    set buffer_name "lpc_slew_mend_$count"
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
      -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name $buffer_name -net_name "lpc_slew_mend_net_$count"
    puts [format "slew mend: %s on %s at (%.1f, %.1f) um drives %d loads: %s" \
      $buffer_name $net_name $x $y $n [join $names " "]]
  }
  puts "slew mend: $count buffers"
  return $count
}
