source [file join [file dirname [info script]] field.tcl]
# Stacked ring macros stand apart by this much: abutting, a pin of the lower
# macro 0.048 um from its edge left an M4 spacing marker against the upper
# macro in the first two routed layouts.
set ring_gap 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

set rings {}
set data {}
set side {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^g_chan\[(\d+)\]\.u_ring\.u_ram\.u_macro$} $name -> channel]} {
    dict set rings $channel $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^g_lane\[(\d+)\]\.u_trace\.u_(data|side)_ram\.u_macro$} $name -> lane kind]} {
    dict set $kind $lane $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "macro [$inst getName] of $master matches no floorplan slot"
  }
}
if {[dict size $rings] != 4 || [dict size $data] != 8 || [dict size $side] != 8} {
  utl::error FLW 902 "expected 4 ring, 8 data and 8 sideband macros, found [dict size $rings], [dict size $data] and [dict size $side]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Unflipped fakeram has its pins on the west edge and its clock pin near the
# top. Macros in the upper half are mirrored about x, so that every clock pin
# lies near the middle of the core. place_macro puts the pins on track and may
# shift a macro by up to one M4 pitch, so a macro that ends up past the core
# edge is unlocked and placed again one pitch further in. Stacked rings are
# placed from the actual edge of their neighbor.
proc put {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.048}]
    } else {
      return
    }
  }
  utl::error FLW 904 "[$inst getName] does not fit inside the core"
}

lassign [macro_size [dict get $rings 0]] ring_width ring_height
lassign [macro_size [dict get $data 0]] ram_width ram_height
set group_width [expr {2 * $ram_width + $channel_width}]
set field_width [expr {$ring_width + 4 * $group_width}]
set front_end [expr {$core_x2 - $core_x1 - $field_width - $east_strip}]
if {$front_end < 60.0} {
  utl::error FLW 903 [format "front end of %.1f um is too narrow for the core width" $front_end]
}
puts [format "macros: front end %.2f um, ring column %.2f um, groups %.2f um each, east strip %.2f um" \
  $front_end $ring_width $group_width $east_strip]

# ring column, channel 0 at the north, each stacked on the one placed before
set x [expr {$core_x1 + $front_end}]
put [dict get $rings 0] $x [expr {$core_y2 - $ring_height}] MX
set below [expr {double([[[dict get $rings 0] getBBox] yMin]) / $dbu - $ring_height - $ring_gap}]
put [dict get $rings 1] $x $below MX
put [dict get $rings 3] $x $core_y1 R0
set above [expr {double([[[dict get $rings 3] getBBox] yMax]) / $dbu + $ring_gap}]
put [dict get $rings 2] $x $above R0

# lane groups, lane 2c on top and 2c+1 below
for {set channel 0} {$channel < 4} {incr channel} {
  set x [expr {$core_x1 + $front_end + $ring_width + $channel * $group_width}]
  set upper [expr {2 * $channel}]
  set lower [expr {2 * $channel + 1}]
  put [dict get $data $upper] $x [expr {$core_y2 - $ram_height}] R180
  put [dict get $data $lower] $x $core_y1 MY
  set x [expr {$x + $ram_width + $channel_width}]
  put [dict get $side $upper] $x [expr {$core_y2 - $ram_height}] MX
  put [dict get $side $lower] $x $core_y1 R0
}

# The tie repair of the floorplan step put tie cells beside the macro pins
# before the macros had moved, off the rows. Global placement puts them again.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
