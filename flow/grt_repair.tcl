# repair against global-route parasitics
# The stock steps, with the hold cells allowed as in the tree step and a
# buffer budget of 2% of the instances for hold. The stock hold repair spent
# one iteration on each of 864 endpoints and left a scan input at -18.2 ps,
# whose launching register also feeds the readback's setup paths, so what
# hold repair leaves goes to the ECO on the routed database.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
