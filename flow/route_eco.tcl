# timing ECO on the routed database
# Setup and hold are repaired against the extracted routing, only the nets
# whose pins changed or moved lose their wires, and the router joins them
# again around the rest. The routed database before the ECO is kept as
# 5_route_pre_eco.odb. Slew is repaired first, then setup and hold with
# margins (LPC_ECO_*_MARGIN) for the difference between this extraction and
# sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LPC_FLOW)/layer_rc.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb

# extracted timing
set_propagated_clock [all_clocks]
# Extracted parasitics annotate every corner only when read back from a
# SPEF, as in the stock final report; straight from the extractor, the first
# trial read 182 ps of setup slack where sign-off read -35.6 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_route_eco_before.spef
puts "route eco: before"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# cells as they are
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design -verbose
repair_timing -setup -setup_margin $::env(LPC_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(LPC_ECO_HOLD_MARGIN) -verbose
detailed_placement

# wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route eco: [dict size $touched] nets to route again"
global_route -end_incremental

# detailed route of the open nets, then fill
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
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
