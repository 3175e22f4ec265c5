# Stop at the grid, not at sign-off, when a supply pin or strap is left open.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 920 "supply grid of $net is not connected: $message"
  }
}
