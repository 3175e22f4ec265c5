set limit 350.0
set corner $::env(LPC_INSERTION_CORNER)
set database $::env(LPC_INSERTION_ODB)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $::corner $message"
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# A pin that no clock reaches reads an arrival of 0 ps, so the clocks at a
# pin are checked before its arrival is used.
proc clock_at {pin label} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    fail "$label has no propagated clock arrival"
    return ""
  }
  if {[llength $clocks] > 1} {
    fail "$label is reached by [join $clocks { and }]"
    return ""
  }
  return [lindex $clocks 0]
}

# clock root, gating and tree buffers of a clock net, traced back to its port
proc trace {net} {
  if {$net eq "NULL"} {
    return {{} 0}
  }
  set id [$net getId]
  if {[dict exists $::traced $id]} {
    return [dict get $::traced $id]
  }
  set result {{} 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list [lindex [trace [[$inst findITerm CLK] getNet]] 0] 1]
      dict set ::gates [lindex $result 0] [$inst getName] 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set result [trace [[$inst findITerm A] getNet]]
      dict set ::buffers [lindex $result 0] [$inst getName] 1
    }
  }
  dict set ::traced $id $result
  return $result
}

# libraries of the corner
set views {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $views $corner]} {
  puts "insertion: corner '$corner' is none of [dict keys $views]"
  exit 1
}
source $::env(PLATFORM_TCL)
foreach file [concat $::env([dict get $views $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

# layout
if {![file exists $database]} {
  puts "insertion: no database $database"
  exit 1
}
read_db $database
puts "insertion $corner: $database with [dict get $views $corner] and ADDITIONAL_LIBS"
if {[setting LPC_INSERTION_APPLY] ne ""} {
  puts "insertion: applying [setting LPC_INSERTION_APPLY]"
  source [setting LPC_INSERTION_APPLY]
}

# constraints
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LPC_SDC)
set_propagated_clock [all_clocks]

# parasitics
set spef [setting LPC_SPEF_$corner]
if {$spef eq ""} {
  set spef [setting LPC_SPEF]
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "insertion: no SPEF file $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source $::env(SET_RC_TCL)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routing in the database"
  } else {
    # clock wires on M5, as in the clock tree step
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, since the database holds no global routing"
  }
}
puts "insertion $corner: parasitics $parasitics"

# OpenSTA crashes on the arrival of an unconnected pin while the timing
# graph is not yet built, so the graph is built first.
sta::find_timing

# register sinks
set traced {}
set gates {}
set buffers {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [get_full_name $pin]
  if {![regexp {^(SDFH|DFFH|DFFASRH)} [$master getName]]} {
    fail "register $name ([$master getName]) is not a rising-edge flop"
    continue
  }
  set clock [clock_at $pin "register $name"]
  if {$clock eq ""} {
    continue
  }
  set gated [lindex [trace [$iterm getNet]] 1]
  dict lappend sinks $clock [list $name $gated \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# macro clock pins
puts "insertion $corner: macro clock pins, early and late arrival"
set macros {}
set macro_count 0
foreach cell [get_cells -filter "ref_name =~ fakeram_256x*"] {
  set name [get_full_name $cell]
  if {![string match *u_macro $name]} {
    continue
  }
  incr macro_count
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set clock [clock_at $pin "macro clock pin $name/clk"]
  if {$clock eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  set source [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict lappend macros $clock [list $name/clk $early $late]
  trace [$iterm getNet]
  puts [format "  %-42s %-8s %7.1f %7.1f ps  from %s" $name/clk $clock $early $late $source]
}
if {$macro_count != 20} {
  fail "$macro_count fakeram macros found, expected 20"
}

# insertion delay of each clock
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set port [get_name [get_property [get_clocks $clock] sources]]
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set registers [dict get $sinks $clock]
  set gated [llength [lsearch -all -index 1 $registers 1]]
  set first [lindex [lsort -real -index 2 $registers] 0]
  set last [lindex [lsort -real -index 3 $registers] end]
  set gate_count [expr {[dict exists $gates $port] ? [dict size [dict get $gates $port]] : 0}]
  set buffer_count [expr {[dict exists $buffers $port] ? [dict size [dict get $buffers $port]] : 0}]
  puts [format "insertion %s %s: %d registers, %d of them behind %d clock gates, %d clock buffers" \
    $corner $clock [llength $registers] $gated $gate_count $buffer_count]
  puts [format "insertion %s %s: registers %.1f to %.1f ps, skew %.1f ps, latest %s" \
    $corner $clock [lindex $first 2] [lindex $last 3] [expr {[lindex $last 3] - [lindex $first 2]}] [lindex $last 0]]
  set before $failures
  if {!$buffer_count} {
    fail "$clock: no clock buffer between the port and its sinks, so the database has no clock tree"
  }
  if {[lindex $last 3] > $limit} {
    fail [format "%s: latest register %s at %.1f ps, above %.0f ps" $clock [lindex $last 0] [lindex $last 3] $limit]
  }
  if {[dict exists $macros $clock]} {
    set pins [dict get $macros $clock]
    set first [lindex [lsort -real -index 1 $pins] 0]
    set last [lindex [lsort -real -index 2 $pins] end]
    puts [format "insertion %s %s: %d macro clock pins %.1f to %.1f ps, latest %s" \
      $corner $clock [llength $pins] [lindex $first 1] [lindex $last 2] [lindex $last 0]]
    if {[lindex $last 2] > $limit} {
      fail [format "%s: latest macro clock pin %s at %.1f ps, above %.0f ps" $clock [lindex $last 0] [lindex $last 2] $limit]
    }
  }
  puts "insertion $corner $clock: [expr {$failures == $before ? {pass} : {fail}}]"
}

if {$failures} {
  puts "insertion $corner: fail"
  exit 1
}
puts "insertion $corner: pass"
