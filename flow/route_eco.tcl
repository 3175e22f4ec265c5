# timing ECO on the routed database
# Slew, setup and hold are repaired against the extracted routing, with
# margins (LPC_ECO_*_MARGIN) for the difference between this extraction and
# sign-off's. The routed database before the ECO is kept as
# 5_route_pre_eco.odb.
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
# in the first iteration). So every wire goes, and the whole block is routed
# again from the guides.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route eco: wires of $destroyed nets destroyed"

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 -drc_report_iter_step 5] $route_args]
detailed_route {*}$route_args

set skip_antennas [expr {[info exists ::env(SKIP_ANTENNA_REPAIR_POST_DRT)] && $::env(SKIP_ANTENNA_REPAIR_POST_DRT)}]
if {!$skip_antennas && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log
if {![design_is_routed]} {
  error "route eco: the design has unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# extracted timing after
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_route_eco_after.spef
puts "route eco: after"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
