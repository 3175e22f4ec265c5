# timing ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LPC_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
set eco_snapshot $::env(RESULTS_DIR)/5_route_pre_eco.odb
set spef $::env(RESULTS_DIR)/5_route_eco_before.spef

# extraction
# Extraction rewrites every wire and drops the router's patches, so it runs
# in a session of its own (LPC_ECO_STEP = extract). Routed after an
# extraction in the same session, the clean-checkout layout lost 21,555 M2
# minimum-area patches and 12 M2 shapes of the GDS.
if {$::env(LPC_ECO_STEP) eq "extract"} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $eco_snapshot
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# extracted timing
# Read back from the SPEF for each corner, the extraction annotates both.
# Straight from the extractor, the first trial read 182 ps of setup slack
# where sign-off read -35.6 ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_eco_timing {stage} {
  puts "route eco: $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
report_eco_timing before

# repair
# The stock stages bar the platform's cells in their own scripts, so this
# session does it too. Without it, the slew repair of the first incremental
# trial took a hold cell as a wire buffer on a scan input and left setup at
# -108.3 ps and 40 slew pins.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# Slew repair comes first. After a setup repair had swapped flavors, the
# slew repair could no longer build its buffer trees from the global routes
# of the touched nets (RSZ-0074, on more than 60 nets).
repair_design -slew_margin $::env(LPC_ECO_SLEW_MARGIN) -cap_margin $::env(LPC_ECO_SLEW_MARGIN) -verbose

# What repair_design leaves, judged by the extraction (flow/slew_mend.tcl).
# The limit is the Liberty's and sign-off's 320 ps, the margin 10 ps.
source $::env(LPC_FLOW)/slew_mend.tcl
lpc_slew_mend 320 10 BUFx4_ASAP7_75t_L

# Flavor swaps between LVT and SLVT keep every pin shape, so they need no
# routing. The full set of moves follows only where swaps fall short.
repair_timing -setup -setup_margin $::env(LPC_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -sequence vt_swap -verbose
repair_timing -setup -setup_margin $::env(LPC_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# The hold cells are freed for hold repair alone.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(LPC_ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
source $::env(LPC_FLOW)/dead_buffers.tcl
report_eco_timing "after repair, new nets estimated"

# routing
set eco_nets_file $::env(REPORTS_DIR)/5_route_eco_nets.txt
source $::env(LPC_FLOW)/eco_route.tcl

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
