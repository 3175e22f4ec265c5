ECO_CONFIG ?= signoff/lpc_eco.toml
ECO_JOBS ?= 6
ECO_TB_WORK := build/tb_eco
ECO_BASE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: function-eco function-eco-cases

# function checks of the ECO revision on the patched copy of the RTL, then the
# ECO cases on the base RTL, where they must fail
function-eco:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_eco -j $(ECO_JOBS)
	$(MAKE) --no-print-directory -f tb/eco_function.mk function-eco-cases

# The behavioral macro and clock-gate models are the four-state check's own,
# so this needs no sign-off run.
$(ECO_TB_WORK)/base_rev%/bench: tb/lpc_tb.sv $(ECO_BASE_FILES)
	mkdir -p $(ECO_TB_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module lpc_tb -DLPC_REVISION=$* -j 4 \
		-Mdir $(@D) -o bench tests/xcheck/models.v tests/xcheck/clock_gate.v $(ECO_BASE_FILES) tb/lpc_tb.sv \
		> $(@D).build.log 2>&1 || { tail -n 20 $(@D).build.log; exit 1; }

function-eco-cases: $(ECO_TB_WORK)/base_rev1/bench $(ECO_TB_WORK)/base_rev2/bench
	$(ECO_TB_WORK)/base_rev1/bench +test=eco > $(ECO_TB_WORK)/base_rev1.eco.log
	tail -n 6 $(ECO_TB_WORK)/base_rev1.eco.log | grep -q "^BENCH PASS$$"
	$(ECO_TB_WORK)/base_rev2/bench +test=eco > $(ECO_TB_WORK)/base_rev2.eco.log
	tail -n 6 $(ECO_TB_WORK)/base_rev2.eco.log | grep -q "^BENCH FAIL$$"
	grep -q "ID reads revision 1, the testbench expects 2" $(ECO_TB_WORK)/base_rev2.eco.log
	grep -q "read 020c: expected 00000402, seen 00000401" $(ECO_TB_WORK)/base_rev2.eco.log
	@echo "ECO cases: pass on the base RTL as revision 1, fail on it as revision 2"
