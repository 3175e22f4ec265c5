# repair against global-route parasitics
# The stock steps, with margins for what routing takes (LPC_GRT_*_MARGIN),
# the hold cells allowed as in the tree step, and a hold buffer budget of
# LPC_GRT_HOLD_BUFFER_PERCENT (2%) of the instances, since what hold repair
# leaves goes to the ECO on the routed database.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(LPC_GRT_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(LPC_GRT_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing -hold -hold_margin $::env(LPC_GRT_HOLD_MARGIN) -max_buffer_percent $::env(LPC_GRT_HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
