SHELL := bash
.SHELLFLAGS := -eo pipefail -c
CONFIG := signoff/lpc.toml
JOBS ?= 8

.PHONY: ci model-test function xcheck check-vt

# continuous integration: model tests, bench with coverage and mutants, the
# four-state reset check, and the flow through placement
ci: model-test function xcheck flow-ci check-floorplan-cases check-vt

model-test:
	python3 -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

-include flow/flow.mk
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
