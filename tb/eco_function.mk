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

# Proofs that three of the ECO draw's mutants in the trace writer change
# nothing that leaves the writer and its neighbours, each on a miter of the
# patched writer and the mutant in the real neighbouring RTL, and a case for
# each miter with a mutant that the proof must find. The macro enable stuck
# at 1 reads the macros in every cycle, so its miter keeps the macro content
# at one symbolic address and compares the loaded data only for reads there.
ECO_PROOF_RTL  ?= build/eco
ECO_PROOF_WORK ?= build/eco_proofs
ECO_PROVE = python3 scripts/prove_mutant.py --rtl $(ECO_PROOF_RTL)/rtl --file lpc_trace_writer.sv
ECO_PROVE_READBACK = $(ECO_PROVE) --miter tests/proofs/lpc_readback_miter.sv \
	--modules lpc_sync,lpc_clock_gate,lpc_sram_256x128,lpc_lane_checker,lpc_trace_writer,lpc_regfile,lpc_readback
ECO_PROVE_LANE = $(ECO_PROVE) --miter tests/proofs/lpc_lane_miter.sv \
	--modules lpc_clock_gate,lpc_sram_256x128,lpc_lane_checker,lpc_trace_writer
ECO_PROVE_ADDRESS = $(ECO_PROVE) --miter tests/proofs/lpc_readback_address_miter.sv \
	--models tests/proofs/macro_address_models.sv --wiring tests/proofs/lpc_readback_address_miter.ys \
	--modules lpc_sync,lpc_clock_gate,lpc_sram_256x128,lpc_lane_checker,lpc_trace_writer,lpc_regfile,lpc_readback

.PHONY: eco-mutant-proofs

eco-mutant-proofs:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl LPC_ECO_WORK=$(ECO_PROOF_RTL)
	mkdir -p $(ECO_PROOF_WORK)
	$(ECO_PROVE_READBACK) --line 277 --old '~rb_done' --new "1'b1" --work $(ECO_PROOF_WORK)/read_go \
		| tee $(ECO_PROOF_WORK)/read_go.log
	grep -q "^PROOF PASS" $(ECO_PROOF_WORK)/read_go.log
	$(ECO_PROVE_LANE) --line 235 --old '~post_done' --new "1'b1" --work $(ECO_PROOF_WORK)/post_step \
		| tee $(ECO_PROOF_WORK)/post_step.log
	grep -q "^PROOF PASS" $(ECO_PROOF_WORK)/post_step.log
	$(ECO_PROVE_ADDRESS) --line 284 --old '(write_en | read_go)' --new "1'b1" --work $(ECO_PROOF_WORK)/macro_ce \
		| tee $(ECO_PROOF_WORK)/macro_ce.log
	grep -q "^PROOF PASS" $(ECO_PROOF_WORK)/macro_ce.log
	! $(ECO_PROVE_READBACK) --line 277 --old '~write_cycle' --new "1'b1" --work $(ECO_PROOF_WORK)/write_cycle \
		> $(ECO_PROOF_WORK)/write_cycle.log
	grep -q "^PROOF FAIL: the mutant differs" $(ECO_PROOF_WORK)/write_cycle.log
	! $(ECO_PROVE_LANE) --line 238 --old '(follow_write & post_done)' --new "(follow_write & 1'b1)" \
		--work $(ECO_PROOF_WORK)/follow_stop > $(ECO_PROOF_WORK)/follow_stop.log
	grep -q "^PROOF FAIL: the mutant differs" $(ECO_PROOF_WORK)/follow_stop.log
	! $(ECO_PROVE_ADDRESS) --line 284 --old '(write_en | read_go)' --new "(write_en | 1'b0)" \
		--work $(ECO_PROOF_WORK)/macro_read > $(ECO_PROOF_WORK)/macro_read.log
	grep -q "^PROOF FAIL: the mutant differs" $(ECO_PROOF_WORK)/macro_read.log
	@echo "mutant proofs: 3 proved, 3 cases found different"
