SHELL := bash
.SHELLFLAGS := -eo pipefail -c
CONFIG := signoff/lpc.toml
JOBS ?= 8
# extra arguments of both revisions' whole sign-off runs, e.g. --record
SIGNOFF_RUN_ARGS ?=
SIGNOFF_BASE_ARGS ?= $(SIGNOFF_RUN_ARGS)
SIGNOFF_ECO_ARGS ?= $(SIGNOFF_RUN_ARGS)

.PHONY: ci model-test function xcheck check-vt check-vt-final signoff signoff-eco release layout scan-shift xcheck-final

# continuous integration: model tests, bench with coverage and mutants, the
# four-state reset check, and the flow through placement
ci: model-test function mutant-proofs gate-activity function-eco eco-rtl-case eco-route-hooks-case eco-mutant-proofs xcheck flow-ci check-floorplan-cases check-vt

model-test:
	python3 -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# The bench's surviving mutant of the base RTL repeats a readback read, a
# macro enable, and is proved to change nothing that leaves the trace writer
# and the readback engine. A change that does reach them must be found.
MUTANT_PROOF_WORK = build/mutant_proofs
MUTANT_PROVE = python3 scripts/prove_mutant.py --rtl rtl --file lpc_trace_writer.sv \
	--miter tests/proofs/lpc_readback_miter.sv \
	--modules lpc_sync,lpc_clock_gate,lpc_sram_256x128,lpc_lane_checker,lpc_trace_writer,lpc_regfile,lpc_readback
.PHONY: mutant-proofs

mutant-proofs:
	mkdir -p $(MUTANT_PROOF_WORK)
	$(MUTANT_PROVE) --line 255 --old '~rb_done' --new "1'b1" --work $(MUTANT_PROOF_WORK)/read_go \
		| tee $(MUTANT_PROOF_WORK)/read_go.log
	grep -q "^PROOF PASS" $(MUTANT_PROOF_WORK)/read_go.log
	! $(MUTANT_PROVE) --line 255 --old '~write_cycle' --new "1'b1" --work $(MUTANT_PROOF_WORK)/write_cycle \
		> $(MUTANT_PROOF_WORK)/write_cycle.log
	grep -q "^PROOF FAIL: the mutant differs" $(MUTANT_PROOF_WORK)/write_cycle.log
	@echo "mutant proofs: 1 proved, 1 case found different"

-include flow/flow.mk
-include eco/eco.mk
-include eco/mend.mk
-include flow/stages.mk
-include tb/eco_function.mk
-include flow/handoff.mk
-include model/murphi/model.mk
-include tests/gate_activity/gate_activity.mk

# four-state check of the control outputs after reset, and its bad case
xcheck:
	mkdir -p build
	scripts/xcheck.sh
	! scripts/xcheck.sh tests/cases/xcheck_unreset_output.v > build/xcheck-bad.log
	grep -q "XCHECK FAIL" build/xcheck-bad.log

# SLVT share of the synthesized netlist, and its bad case
LPC_SYNTH_NETLIST = build/lpc/results/asap7/lpc/$(LPC_VARIANT)/1_2_yosys.v
check-vt: $(LPC_SYNTH_NETLIST)
	python3 scripts/check_vt.py $(LPC_SYNTH_NETLIST)
	! python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.v

# SLVT share of the final netlist after that of its synthesis, and its bad case
# The ECO variant has no synthesis of its own, so its final netlist is shown
# beside the patched synthesis.
LPC_FINAL_NETLIST = build/lpc/results/asap7/lpc/$(LPC_VARIANT)/6_final.v
LPC_VT_SYNTH = $(if $(filter $(LPC_ECO_VARIANT),$(LPC_VARIANT)),$(LPC_ECO_SYNTH),$(LPC_SYNTH_NETLIST))
LPC_VT_WORK = build/check_vt
check-vt-final: $(LPC_VT_SYNTH) $(LPC_FINAL_NETLIST)
	mkdir -p $(LPC_VT_WORK)
	python3 scripts/check_vt.py $(LPC_VT_SYNTH) | tee $(LPC_VT_WORK)/$(LPC_VARIANT).log
	python3 scripts/check_vt.py --final $(LPC_FINAL_NETLIST) | tee -a $(LPC_VT_WORK)/$(LPC_VARIANT).log
	! python3 scripts/check_vt.py --final tests/cases/vt_final_slvt_heavy.v > $(LPC_VT_WORK)/final_case.log
	grep -q "^FAIL SLVT 28.6% of 7 cells of the final netlist" $(LPC_VT_WORK)/final_case.log
	grep -q "left out: macro 1, fill 2, tap 2, decap 1$$" $(LPC_VT_WORK)/final_case.log

# the whole layout from a clean checkout and its functional ECO to rtl/
# (eco/mend.mk), then sign-off and the project's own layout checks, which all
# run whatever sign-off's verdict is
# Each stage runs only when what it reads changed (flow/stages.mk), so that a
# run that a stop interrupted goes on where it was.
layout:
	$(MAKE) $(addprefix stage-,$(LPC_BASE_STAGES))

signoff: layout
	status=0; \
	$(MAKE) mend || status=1; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_BASE_ARGS) || status=1; \
	$(MAKE) -k check-floorplan check-vt check-reroute check-reroute-case || status=1; \
	$(MAKE) -k check-vt-final check-insertion check-insertion-case scan-shift xcheck-final \
		$(LPC_MEND_ARGS) LPC_VARIANT=$(LPC_MEND_VARIANT) || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# release run: both revisions from the layout to sign-off with its release
# bars, and the hand-off views of both; every step runs whatever the one
# before gave, and the target fails if any failed
# A revision with a row in signoff/pending is run without the release bars,
# since an open item fails them; its rows say why it is open.
# signoff refuses --record with --release: figures of a new layout are
# recorded first by make signoff SIGNOFF_RUN_ARGS=--record and committed.
release:
	@case " $(SIGNOFF_RUN_ARGS) " in *" --record "*) \
		echo "release: a release run compares the figures with runs/signoff.csv; record them first with make signoff SIGNOFF_RUN_ARGS=--record"; exit 1;; esac
	status=0; \
	base=$$(grep -q '^lpc:' signoff/pending || echo --release); \
	eco=$$(grep -q '^lpc_eco:' signoff/pending || echo --release); \
	echo "release: base revision $${base:-without the release bars}, ECO revision $${eco:-without the release bars}"; \
	$(MAKE) signoff SIGNOFF_BASE_ARGS="$$base $(SIGNOFF_RUN_ARGS)" SIGNOFF_ECO_ARGS="$$eco $(SIGNOFF_RUN_ARGS)" || status=1; \
	$(MAKE) handoff REV=base || status=1; \
	$(MAKE) handoff REV=eco || status=1; \
	exit $$status

# the ECO revision on the base's final routed database, its sign-off and the
# same layout checks on its netlist
ECO_CONFIG_FILE = signoff/lpc_eco.toml
signoff-eco:
	status=0; \
	$(MAKE) eco-rtl stage-eco-synth stage-eco || status=1; \
	signoff run $(ECO_CONFIG_FILE) -j $(JOBS) $(SIGNOFF_ECO_ARGS) --out build/signoff/lpc_eco || status=1; \
	if [ -s $(LPC_POINTS) ]; then $(MAKE) -k check-points check-points-cases || status=1; fi; \
	$(MAKE) -k eco-timing-case check-insertion scan-shift xcheck-final check-vt-final LPC_VARIANT=$(LPC_ECO_VARIANT) || status=1; \
	exit $$status

# scan shift through every chain of the final netlist, and its bad cases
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
