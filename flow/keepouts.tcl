# Rows in a gap under 14 um tall above or below a macro get no well taps, so
# the gap is blocked and its rows are cut. The trace writers' channels get a
# density limit, to leave room for later changes beside the write logic.
set short_gap 14.0
set channel_density 35

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# short gaps over each macro, from its top to the next macro or the core edge
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set ceiling [$core yMax]
  foreach other $macros {
    set above [$other getBBox]
    if {[$above xMin] < [$box xMax] && [$above xMax] > [$box xMin] && [$above yMin] >= [$box yMax]} {
      set ceiling [expr {min($ceiling, [$above yMin])}]
    }
  }
  set floor [$core yMin]
  foreach other $macros {
    set below [$other getBBox]
    if {[$below xMin] < [$box xMax] && [$below xMax] > [$box xMin] && [$below yMax] <= [$box yMin]} {
      set floor [expr {max($floor, [$below yMax])}]
    }
  }
  foreach {low high} [list [$box yMax] $ceiling $floor [$box yMin]] {
    if {$high > $low && $high - $low < $short_gap * $dbu} {
      lappend blocked [list [$box xMin] $low [$box xMax] $high]
    }
  }
}
set blocked [lsort -unique $blocked]

foreach area $blocked {
  lassign $area x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}

# cut the rows under each blocked area
foreach area $blocked {
  lassign $area x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    if {$x1 - $row_x1 >= $site_width} {
      set sites [expr {($x1 - $row_x1) / $site_width}]
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $sites $site_width
    }
    if {$row_x2 - $x2 >= $site_width} {
      set sites [expr {($row_x2 - $x2) / $site_width}]
      set start [expr {$row_x2 - $sites * $site_width}]
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $sites $site_width
    }
  }
}
puts "keep-outs: [llength $blocked] short gaps blocked"

# trace writer channels, between a data macro and the sideband macro east of it
set channels 0
foreach inst $macros {
  if {![string match "*u_data_ram*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach other $macros {
    set east [$other getBBox]
    if {[string match "*u_side_ram*" [$other getName]] && [$east yMin] == [$box yMin]
        && [$east xMin] > [$box xMax] && [$east xMin] - [$box xMax] < 40 * $dbu} {
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$east xMin] [$box yMax]]
      $blockage setMaxDensity $channel_density
      incr channels
    }
  }
}
puts "keep-outs: $channels channel halves limited to $channel_density%"
