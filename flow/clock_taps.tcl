# taps of the core clock trunk, once the builder has run
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The builder puts a root buffer of its own right behind each tap buffer,
# which cost a stage of about 20 ps at SS. It is taken out.
set removed 0
set taps {}
foreach inst [$block getInsts] {
  if {![string match lpc_tap_* [$inst getName]]} {
    continue
  }
  lappend taps $inst
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![string match clkbuf_* [$load getName]]} {
      continue
    }
    set output [[$load findITerm Y] getNet]
    foreach sink [$output getITerms] {
      if {[$sink getInst] ne $load} {
        $sink disconnect
        $sink connect $net
      }
    }
    $iterm disconnect
    [$load findITerm Y] disconnect
    odb::dbInst_destroy $load
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock taps: $removed builder root buffers taken out"
estimate_parasitics -placement

# mean arrival of the registers behind each tap
proc lpc_tap_mean {tap} {
  set frontier [list [[$tap findITerm Y] getNet]]
  set total 0.0
  set count 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $tap} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set total [expr {$total + [lpc_arrival $iterm]}]
          incr count
        }
      }
    }
    set frontier $next
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# near taps delayed
# Taps near the pin come up to 100 ps before those of the front end. Each
# gets a chain of delay buffers at its input, sized from the delay that the
# first buffer of the chain adds, and corrected once after a new timing.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
proc lpc_tap_delay {tap master name} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  set feed [$input getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [$input getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $input disconnect
  $input connect $net
}

set step 30.0
for {set pass 0} {$pass < 3} {incr pass} {
  set means {}
  foreach tap $taps {
    dict set means [$tap getName] [lpc_tap_mean $tap]
  }
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  foreach tap $taps {
    set mean [dict get $means [$tap getName]]
    set wanted [expr {int(($target - $mean) / $step)}]
    for {set i 0} {$i < $wanted} {incr i} {
      lpc_tap_delay $tap $delay_master lpc_tap_delay_[$tap getName]_${pass}_$i
      incr added
    }
    puts [format "clock taps: pass %d %s mean %.1f ps, %d delay buffers" $pass [$tap getName] $mean $wanted]
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
