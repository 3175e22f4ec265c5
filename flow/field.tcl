# Macro columns, west to east: the command rings, then one group for each
# channel (data macros facing east, a channel for the trace writers, sideband
# macros facing west). The front end takes the width that is left after the
# macro field and the east strip.
set channel_width 25.0
set east_strip 15.0

proc lpc_macro_width {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
