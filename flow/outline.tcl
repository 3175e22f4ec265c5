set utilization 0.52
set margin 2.16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze from the synthesized area of that
# netlist (8,073 um2 of cells and 25,281 um2 of macros at 52%, twice as wide as
# tall), and no longer follows the netlist.
set width 358.560
set height 179.280

set core_x2 [expr {$margin + $width}]
set core_y2 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x2 $core_y2]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x2 + $margin}] [expr {$core_y2 + $margin}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block lpc_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block lpc_synth_macro_area $macro_area
odb::dbDoubleProperty_create $block lpc_core_utilization $utilization
