source [file join [file dirname [info script]] pin_order.tcl]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# Pins sit on every fifth M4 track (0.24 um) on the side edges, and on the
# north edge at 1.2 um.
set side_pitch 0.240
set north_pitch 1.200
set side_size {0.240 0.024}
set north_size {0.024 0.240}

# west edge, centered on the core
set west [west_pin_order]
set top [expr {($core_y1 + $core_y2 + ([llength $west] - 1) * $side_pitch) / 2.0}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $top] -pin_size $side_size -force_to_die_boundary
  set top [expr {$top - $side_pitch}]
}

# north edge: timestamp and cross-trigger over the front end, clock and
# reset over the first channel
set x [expr {$core_x1 + 6.0}]
foreach name [concat [bus ts_value 48] xtrig_out] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_y2] -pin_size $north_size -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
# The clock pin stands over the first lane group's channel, where the clock
# trunk drops to the middle row. At the middle of the edge, 40 um east of
# the drop, the latest register came 20 ps later at SS.
source [file join [file dirname [info script]] field.tcl]
set group_width [expr {2 * [lpc_macro_width fakeram_256x128] + $channel_width}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set drop [expr {$core_x2 - $east_strip - 4 * $group_width + [lpc_macro_width fakeram_256x128] + $channel_width / 2}]
set drop [expr {round($drop / $north_pitch) * $north_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $drop $die_y2] -pin_size $north_size -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$drop + 2.4}] $die_y2] -pin_size $north_size -force_to_die_boundary

# east edge: apb in the north half, scan in the south half
set apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 16] [bus apb_pwdata 32] \
  [bus apb_pstrb 4] [bus apb_prdata 32] apb_pready apb_pslverr]
set scan [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set east_pitch 1.200
set y [expr {$core_y2 - 4.0}]
foreach name [concat $apb $scan] {
  place_pin -pin_name $name -layer M4 -location [list $die_x2 $y] -pin_size $side_size -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}
