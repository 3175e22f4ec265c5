SHELL := bash
.SHELLFLAGS := -eo pipefail -c
CONFIG := signoff/lpc.toml
JOBS ?= 8
# extra arguments of both revisions' whole sign-off runs, e.g. --record
SIGNOFF_RUN_ARGS ?=

.PHONY: ci model-test function xcheck check-vt signoff signoff-eco layout scan-shift xcheck-final

# continuous integration: model tests, bench with coverage and mutants, the
# four-state reset check, and the flow through placement
ci: model-test function function-eco eco-rtl-case eco-mutant-proofs xcheck flow-ci check-floorplan-cases check-vt

model-test:
	python3 -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

-include flow/flow.mk
-include eco/eco.mk
-include tb/eco_function.mk
-include flow/handoff.mk
-include model/murphi/model.mk

# four-state check of the control outputs after reset, and its bad case
xcheck:
	scripts/xcheck.sh
	! scripts/xcheck.sh tests/cases/xcheck_unreset_output.v > build/xcheck-bad.log
	grep -q "XCHECK FAIL" build/xcheck-bad.log

# SLVT share of the synthesized netlist, and its bad case
LPC_SYNTH_NETLIST = build/lpc/results/asap7/lpc/$(LPC_VARIANT)/1_2_yosys.v
check-vt: $(LPC_SYNTH_NETLIST)
	python3 scripts/check_vt.py $(LPC_SYNTH_NETLIST)
	! python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.v

# the whole layout from a clean checkout, then sign-off and the project's own
# layout checks, which all run whatever sign-off's verdict is
layout:
	$(MAKE) synth floorplan place
	$(MAKE) cts grt route route-eco
	$(MAKE) route-eco LPC_ECO_ROUND=2 LPC_ECO_REROUTE_NETS=flow/eco_reroute_nets.txt
	$(MAKE) final gds

signoff: layout
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) -k check-floorplan check-vt check-reroute check-reroute-case check-insertion check-insertion-case scan-shift xcheck-final || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# the ECO revision on the base's final routed database, its sign-off and the
# same layout checks on its netlist
ECO_CONFIG_FILE = signoff/lpc_eco.toml
signoff-eco:
	status=0; \
	$(MAKE) eco-synth eco || status=1; \
	signoff run $(ECO_CONFIG_FILE) -j $(JOBS) $(SIGNOFF_RUN_ARGS) --out build/signoff/lpc_eco || status=1; \
	if [ -s $(LPC_POINTS) ]; then $(MAKE) -k check-points check-points-cases || status=1; fi; \
	$(MAKE) -k check-insertion scan-shift xcheck-final LPC_VARIANT=$(LPC_ECO_VARIANT) || status=1; \
	exit $$status

# scan shift through every chain of the final netlist, and its bad cases
LPC_FINAL_NETLIST = build/lpc/results/asap7/lpc/$(LPC_VARIANT)/6_final.v
scan-shift: $(LPC_FINAL_NETLIST)
	scripts/scan_shift.sh $(LPC_FINAL_NETLIST)
	python3 tests/cases/scan_broken_chain.py $(LPC_FINAL_NETLIST) build/netsim/cases
	! scripts/scan_shift.sh build/netsim/cases/scan_broken_si.v > build/netsim/cases/scan_broken_si.log
	grep -q "FAIL cannot be traced: SI of" build/netsim/cases/scan_broken_si.log
	! scripts/scan_shift.sh build/netsim/cases/scan_stuck_enable.v > build/netsim/cases/scan_stuck_enable.log
	grep -q "chain  6 core_clk FAIL length" build/netsim/cases/scan_stuck_enable.log
	! scripts/scan_shift.sh build/netsim/cases/scan_sync_end.v > build/netsim/cases/scan_sync_end.log
	grep -q "FAIL cannot be traced: ends on the synchronizer first stage" build/netsim/cases/scan_sync_end.log
	! scripts/scan_shift.sh build/netsim/cases/scan_no_model.v > build/netsim/cases/scan_no_model.log
	grep -q "FAIL no model for 1 cell types" build/netsim/cases/scan_no_model.log

# four-state check of the control outputs on the final netlist, and its bad case
xcheck-final: $(LPC_FINAL_NETLIST)
	scripts/xcheck.sh --layout $(LPC_FINAL_NETLIST)
	python3 tests/cases/xcheck_unreset_layout.py $(LPC_FINAL_NETLIST) build/netsim/cases/xcheck_unreset_layout.v
	! scripts/xcheck.sh --layout build/netsim/cases/xcheck_unreset_layout.v > build/netsim/cases/xcheck_unreset_layout.log
	grep -q "XCHECK FAIL after reset: xtrig_out=x" build/netsim/cases/xcheck_unreset_layout.log
