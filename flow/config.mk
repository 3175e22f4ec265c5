export PLATFORM    = asap7
export DESIGN_NAME = lpc
export DESIGN_NICKNAME = lpc

LPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LPC_FLOW := $(LPC_ROOT)/flow

# sources
export VERILOG_FILES ?= $(addprefix $(LPC_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LPC_ROOT)/design.json"))["files"]))'))
export SDC_FILE      = $(LPC_ROOT)/constraints/lpc.sdc
export LPC_SDC       = $(SDC_FILE)
export LPC_TREE_SDC  = $(LPC_ROOT)/constraints/lpc_tree.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map and the generic abc pass are left out, because adders
# built from the kit's full and half adders are too slow for this period. LVT
# comes first, so it gives the flops, the clock buffers and most logic, and
# SLVT serves the critical paths.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     :=
export SYNTH_ARGS         = -noabc
export ASAP7_USE_VT       = LVT SLVT

# floorplan
export PRE_FLOORPLAN_TCL   = $(LPC_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(LPC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(LPC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LPC_FLOW)/macros.tcl
export PRE_TAPCELL_TCL     = $(LPC_FLOW)/keepouts.tcl
export PDN_TCL             = $(LPC_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(LPC_FLOW)/grid_check.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M5 to M7, as the tree step estimates them. On M4 to
# M7 the latest arrival at SS after global routing was 14 ps later.
export MIN_CLK_ROUTING_LAYER = M5

# placement
# With the placer's two default reweight points, a change that did not touch
# timing (the 1 um ring gap) moved placement slack from -13 to -103 ps.
# Six reweight points, stronger weights on a fifth of the nets and a
# density of 0.60 placed the same netlist at 0 ps, and took 242 fewer hold
# buffers to global route, with the same slack there.
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {79 64 49 29 21 15} \
                              -timing_driven_nets_percentage 20 -timing_driven_net_weight_max 8
# The pins are placed with the floorplan. Keeping the floorplan's settings
# in later stages makes the IO placement step copy them instead of moving them.
export KEEP_VARS          = 1
export PRE_DETAIL_PLACE_TCL = $(LPC_FLOW)/release_channels.tcl
export POST_DETAIL_PLACE_TCL = $(LPC_FLOW)/connect_supplies.tcl

# timing repair
# After the first routing, the extracted setup slack at SS was 54 ps below
# the global-route estimate and hold at FF 19 ps below, and 60 pins missed
# the 320 ps slew limit at SS, so the repairs after global routing keep
# margins for routing.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export LPC_GRT_SETUP_MARGIN = 40
# Each class of path keeps at global route the most hold slack that routing
# took from any of its endpoints within 30 ps in the release 1.0 layout,
# between the global route and the routed extraction at FF (make
# hold-classes). A uniform 20 ps put 1,038 of the 1,378 buffers of that stage
# on shift paths, from which routing took at most 6 ps between neighbors on
# one leaf and 10 ps elsewhere.
export LPC_GRT_HOLD_MARGINS = scan_leaf 6 scan 10 macro 16 port 18 other 21
export LPC_GRT_SLEW_MARGIN = 20
# hold buffers that the global-route repair may add, in % of the instances
export LPC_GRT_HOLD_BUFFER_PERCENT ?= 2
export TNS_END_PERCENT    = 100
export LPC_ECO_SETUP_MARGIN = 20
export LPC_ECO_HOLD_MARGIN  = 10
export LPC_ECO_SLEW_MARGIN  = 10

# scan
export LPC_SCAN_SWAP = 1
export POST_GLOBAL_PLACE_TCL = $(LPC_FLOW)/scan_stitch.tcl

# clock tree
# Timing is repaired in the tree step's own hook, once the constraints have
# been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Each macro's clock gate takes the place of the buffer that fed its clock
# pin, so it is sized like that buffer for the macro pin's 25 fF.
export LPC_MACRO_GATE = ICGx4_ASAP7_75t_SL
export PRE_CTS_TCL  = $(LPC_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(LPC_FLOW)/cts_repair.tcl
# The tree step's first hook builds the trunk from core_clk to 18 taps and
# hangs every register and clock gate copy on its nearest tap. The builder
# then works on the tap nets alone (the hook appends -clk_nets) and on
# apb_clk. Each gate copy drives its registers itself. Ungated registers
# are clustered by 20 within 30 um, gate copies by 4 within 20 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf BUFx12f_ASAP7_75t_SL \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# routing
export PRE_DETAIL_ROUTE_TCL = $(LPC_FLOW)/dead_buffers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LPC_FLOW)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LPC_FLOW)/grt_repair.tcl

# reports
export PRE_FINAL_REPORT_TCL  = $(LPC_FLOW)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(LPC_FLOW)/clock_report.tcl
