set corner $::env(LPC_HANDOFF_CORNER)
set check $::env(LPC_HANDOFF_CHECK)
set report $::env(LPC_HANDOFF_OUT)
set delay [dict get {setup max hold min} $check]

# libraries of the corner
source $::env(PLATFORM_TCL)
source $::env(LPC_FLOW)/handoff/libraries.tcl
read_corner $corner

# layout and constraints
read_db $::env(LPC_HANDOFF_ODB)
read_spef $::env(LPC_HANDOFF_SPEF)
read_sdc $::env(LPC_HANDOFF_SDC)

set out [open $report w]
puts $out "lpc $::env(LPC_HANDOFF_MODE) mode, $check at $corner"
puts $out "database $::env(LPC_HANDOFF_ODB)"
puts $out "parasitics $::env(LPC_HANDOFF_SPEF)"
puts $out "constraints $::env(LPC_HANDOFF_SDC)"
puts $out ""
close $out

# summary, endpoints and worst paths
# tee runs one command as it is given, without substitution.
foreach command [list \
  [list report_worst_slack -$delay -digits 1] \
  [list report_wns -$delay -digits 1] \
  [list report_tns -$delay -digits 1] \
  [list report_checks -path_delay $delay -group_path_count 50 -sort_by_slack -format end -digits 1] \
  [list report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]] {
  tee -file $report -append -quiet $command
}
