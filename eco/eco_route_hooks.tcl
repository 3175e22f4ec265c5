# Additions of the functional ECO to the incremental routing of
# flow/eco_route.tcl, which the base revision's routed-database rounds read
# as well. They are kept here, read only by the ECO's own stages
# (flow/eco_functional.tcl and flow/eco_timing.tcl, sourced just before
# flow/eco_route.tcl), so that the base layout's stage keys stay as they
# are. Each wraps one command that flow/eco_route.tcl calls.
#
# Why: on the release 1.1 base, 279 of the patch's 369 cells were legalized
# into 40 x 20 um beside the register file, where two 10 x 5 um bins reached
# 1,456 and 1,307 cell pins against at most 1,319 in any bin of the base.
# The router's first pass hit DRT-1231 twice on old nets beside them and,
# after the third start, kept 742 violations there through 60 more
# iterations; the stage still saved the database (the run record of release
# 1.1, section ECO revision).
#
# * detailed_placement: each new cell keeps LPC_ECO_PAD_SITES free sites
#   on either side while the legalizer places it (every old cell of the
#   same size is locked), which spreads a crowded patch over more sites.
# * global_route -end_incremental: the signal nets of every cell within
#   LPC_ECO_NEIGHBOUR_UM in x and one row in y of such a cell lose their
#   wires and are routed again, so that the router may move them. Kept, they
#   were fixed obstacles to the new nets. Clock nets keep their wires.
# * global_route -end_incremental, in the patch stage (LPC_ECO_FULL_REROUTE
#   = 1): every signal net loses its wires and keeps its guide, so the router
#   routes the whole block anew around the clock nets' wires. With old wires
#   kept, the 1.1 patch stage stopped on DRT-1231 at an old pin with no new
#   cell within 2 um, where an old wire met an access point chosen anew.
# * detailed_route: after DRT-1231, the nets of the cells beside the pin
#   that lost its access lose their wires too; after a run without error,
#   the router's report is read, and a violation that it left stops the
#   stage.

set ::lpc_eco_pad_sites $::env(LPC_ECO_PAD_SITES)
set ::lpc_eco_neighbour_um $::env(LPC_ECO_NEIGHBOUR_UM)
set ::lpc_eco_free_cells {}
if {![info exists ::lpc_eco_full_reroute]} {
  set ::lpc_eco_full_reroute 0
}

proc lpc_clock_net {net} {
  if {[string match -nocase *clk* [$net getName]] || [string match *lpc_tap* [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# Signal nets, clock nets left out, of the placed core cells within reach_um
# in x and one row in y of any of the cells.
proc lpc_neighbour_nets {cells reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($reach_um * $dbu)}]
  set bin [expr {2 * $dbu}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    for {set b [expr {[$box xMin] / $bin}]} {$b <= [$box xMax] / $bin} {incr b} {
      dict lappend grid $b $inst
    }
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - [$box getDY]}]
    set y1 [expr {[$box yMax] + [$box getDY]}]
    for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} {
      if {![dict exists $grid $b]} {
        continue
      }
      foreach inst [dict get $grid $b] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set names {}
  foreach name [lsort [dict keys $nets]] {
    if {![lpc_clock_net [$block findNet $name]]} {
      lappend names $name
    }
  }
  return $names
}

# Destroys the wires of the named nets that still have them, adds them to
# the caller's list of rerouted nets and returns how many lost wires.
proc lpc_unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    if {[info exists ::rerouted]} {
      lappend ::rerouted $name
    }
    incr count
  }
  return $count
}

rename detailed_placement lpc_stock_detailed_placement
proc detailed_placement {args} {
  set ::lpc_eco_free_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
      lappend ::lpc_eco_free_cells $inst
    }
  }
  set padded {}
  foreach inst $::lpc_eco_free_cells {
    if {[$::old_block findInst [$inst getName]] eq "NULL"} {
      dpl::set_padding_inst $inst $::lpc_eco_pad_sites $::lpc_eco_pad_sites
      lappend padded $inst
    }
  }
  set failed [catch {lpc_stock_detailed_placement {*}$args} message options]
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  puts "eco route: [llength $::lpc_eco_free_cells] cells legalized, [llength $padded] new ones with $::lpc_eco_pad_sites free sites on either side"
  return -options $options $message
}

rename global_route lpc_stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && $::lpc_eco_full_reroute} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [lpc_clock_net $net]} {
        continue
      }
      lappend names [$net getName]
    }
    set count [lpc_unroute $names]
    puts "eco route: $count signal nets lose their wires and are routed anew, clock nets keep theirs"
  } elseif {"-end_incremental" in $args && $::lpc_eco_neighbour_um > 0} {
    set count [lpc_unroute [lpc_neighbour_nets $::lpc_eco_free_cells $::lpc_eco_neighbour_um]]
    puts "eco route: $count nets beside the legalized cells lose their wires and are routed again"
  }
  uplevel 1 [list lpc_stock_global_route {*}$args]
}

rename detailed_route lpc_stock_detailed_route
proc detailed_route {args} {
  set index [lsearch -exact $args -output_drc]
  if {$index < 0} {
    error "eco route: detailed_route without -output_drc, so its violations cannot be read"
  }
  set report [lindex $args [expr {$index + 1}]]
  file delete -force $report
  if {[catch {lpc_stock_detailed_route {*}$args} message options]} {
    if {[string match "*DRT-1231*" $message] && $::lpc_eco_neighbour_um > 0} {
      set block [ord::get_db_block]
      foreach word [regexp -all -inline {[^\s'"(),:;]+} $message] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set count [lpc_unroute [lpc_neighbour_nets [list [$iterm getInst]] $::lpc_eco_neighbour_um]]
          puts "eco route: $count nets beside $word lose their wires"
        }
      }
    }
    return -options $options $message
  }
  if {![file exists $report]} {
    error "eco route: the router wrote no report ($report)"
  }
  set stream [open $report]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$left > 0} {
    error "eco route: the router left $left violations ($report)"
  }
  puts "eco route: the router left no violation"
}
