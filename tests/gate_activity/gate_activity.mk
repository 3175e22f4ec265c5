# The behavioral macro and clock-gate models are the four-state check's own.
GATE_ACT_WORK    ?= build/gate_activity
GATE_ACT_ARGS    ?= +test=workload
GATE_ACT_TIMEOUT ?= 1800
GATE_ACT_DIR     := tests/gate_activity
GATE_ACT_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATE_ACT_WRAPPERS := rtl/lpc_sram_256x128.sv rtl/lpc_sram_256x64.sv
GATE_ACT_BAD_RTL  = $(filter-out $(GATE_ACT_WRAPPERS),$(GATE_ACT_RTL)) \
	$(patsubst rtl/%,$(GATE_ACT_WORK)/bad_rtl/%,$(GATE_ACT_WRAPPERS))
GATE_ACT_MODELS  := tests/xcheck/models.v tests/xcheck/clock_gate.v
GATE_ACT_MONITOR := $(GATE_ACT_DIR)/lpc_gate_monitor.sv $(GATE_ACT_DIR)/lpc_gate_monitor_bind.sv
GATE_ACT_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module lpc_tb -j 4
GATE_ACT_CHECK    = python3 $(GATE_ACT_DIR)/check_gate_activity.py --timeout $(GATE_ACT_TIMEOUT)

.PHONY: gate-activity

$(GATE_ACT_WORK)/good/bench: tb/lpc_tb.sv $(GATE_ACT_RTL) $(GATE_ACT_MODELS) $(GATE_ACT_MONITOR)
	mkdir -p $(@D)
	$(GATE_ACT_VERILATE) -Mdir $(@D) -o bench $(GATE_ACT_MODELS) $(GATE_ACT_RTL) tb/lpc_tb.sv \
		$(GATE_ACT_MONITOR) > $(@D).build.log 2>&1 || { tail -n 20 $(@D).build.log; exit 1; }

# the bad case's wrappers: the RTL's own, with the open gate for lpc_clock_gate
$(GATE_ACT_WORK)/bad_rtl/%.sv: rtl/%.sv
	mkdir -p $(@D)
	sed 's/\blpc_clock_gate\( *u_gate\b\)/lpc_gate_open\1/' $< > $@.tmp
	grep -q 'lpc_gate_open *u_gate\b' $@.tmp || { echo "gate-activity: no u_gate in $<"; exit 1; }
	mv $@.tmp $@

$(GATE_ACT_WORK)/bad/bench: tb/lpc_tb.sv $(GATE_ACT_BAD_RTL) $(GATE_ACT_MODELS) $(GATE_ACT_MONITOR) \
		$(GATE_ACT_DIR)/gate_open.sv
	mkdir -p $(@D)
	$(GATE_ACT_VERILATE) -Mdir $(@D) -o bench $(GATE_ACT_MODELS) $(GATE_ACT_DIR)/gate_open.sv \
		$(GATE_ACT_BAD_RTL) tb/lpc_tb.sv $(GATE_ACT_MONITOR) \
		> $(@D).build.log 2>&1 || { tail -n 20 $(@D).build.log; exit 1; }

# the good case must pass; the bad case must fail on pulses without ce, with
# the bench itself passing, so that the gate check alone finds it
gate-activity: $(GATE_ACT_WORK)/good/bench $(GATE_ACT_WORK)/bad/bench
	mkdir -p $(GATE_ACT_WORK)
	$(GATE_ACT_CHECK) --bench $(GATE_ACT_WORK)/good/bench --log $(GATE_ACT_WORK)/good.log \
		-- $(GATE_ACT_ARGS) > $(GATE_ACT_WORK)/good.verdict || { cat $(GATE_ACT_WORK)/good.verdict; exit 1; }
	cat $(GATE_ACT_WORK)/good.verdict
	tail -n 1 $(GATE_ACT_WORK)/good.verdict | grep -qx "GATE ACTIVITY PASS"
	! $(GATE_ACT_CHECK) --bench $(GATE_ACT_WORK)/bad/bench --log $(GATE_ACT_WORK)/bad.log \
		-- $(GATE_ACT_ARGS) > $(GATE_ACT_WORK)/bad.verdict
	cat $(GATE_ACT_WORK)/bad.verdict
	tail -n 1 $(GATE_ACT_WORK)/bad.verdict | grep -q "^GATE ACTIVITY FAIL: .*pulses without ce"
	grep -qx "BENCH PASS" $(GATE_ACT_WORK)/bad.log
	@echo "gate activity: the gated macros pass, the always-open gate fails on pulses without ce"
