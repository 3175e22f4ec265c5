# Bad case of the ECO's routing additions (eco/eco_route_hooks.tcl): a
# router run that ends without an error but leaves a violation in its report
# must stop the stage, and one that leaves none must pass. The router is
# replaced by a stand-in that writes the given report.
#     openroad -no_init -exit tests/cases/eco/route_hooks_case.tcl
set ::env(LPC_ECO_PAD_SITES) 2
set ::env(LPC_ECO_NEIGHBOUR_UM) 1.0
source [file join [file dirname [info script]] .. .. .. eco eco_route_hooks.tcl]
set report [file join [pwd] build eco route_hooks_case.rpt]
file mkdir [file dirname $report]
rename lpc_stock_detailed_route {}
proc lpc_stock_detailed_route {args} {
  set stream [open [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]] w]
  puts -nonewline $stream $::case_report
  close $stream
}
set failures 0
set ::case_report "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n"
if {![catch {detailed_route -output_drc $report} message] || ![string match "*left 1 violations*" $message]} {
  puts "FAIL a report with one violation passed"
  incr failures
}
set ::case_report ""
if {[catch {detailed_route -output_drc $report} message]} {
  puts "FAIL an empty report stopped the stage: $message"
  incr failures
}
if {![catch {detailed_route} message] || ![string match "*without -output_drc*" $message]} {
  puts "FAIL a run without a report passed"
  incr failures
}
if {$failures} {
  exit 1
}
puts "route hooks case: a violation stops the stage, none passes, no report fails"
