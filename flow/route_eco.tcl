# timing ECO on the routed database
# Slew, setup and hold are repaired against the extracted routing, with
# margins (LPC_ECO_*_MARGIN) for the difference between this extraction and
# sign-off's. The routed database and the global route before the ECO are
# kept as 5_route_pre_eco.odb and 5_1_grt_pre_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LPC_FLOW)/layer_rc.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
set block [ord::get_db_block]

# extracted timing
# Extracted parasitics annotate every corner only when read back from a
# SPEF, as in the stock final report. Straight from the extractor, the first
# trial read 182 ps of setup slack where sign-off read -35.6 ps.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_route_eco_before.spef
puts "route eco: before"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(LPC_ECO_SLEW_MARGIN) -cap_margin $::env(LPC_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(LPC_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# The hold cells are freed for hold repair alone. Freed before the slew
# repair, they served as wire buffers, and two in a row on one readback path
# cost 267 ps in the clean-checkout run.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(LPC_ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
source $::env(LPC_FLOW)/dead_buffers.tcl

# route again
# The router takes a net with guides as open. Given guides for the changed
# nets alone, it lost the wires of the others, and given every guide, it
# routed the routed nets again on top of their wires (1.25 million markers
# in the first iteration). Routed again in this session from the guides
# alone, the block came out with 28,272 markers in sign-off's routing check
# (21,555 of them M2 minimum area, 6,674 corner spacing) where the router
# had counted none, and 12 M2 shapes that the GDS lacked. So every wire goes, and the database is saved as the global route
# for the stock detailed-routing steps, which run in sessions of their own.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route eco: wires of $destroyed nets destroyed"
file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
