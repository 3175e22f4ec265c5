LPC_ECO_MK   := $(lastword $(MAKEFILE_LIST))
LPC_ECO_WORK  ?= build/eco
LPC_ECO_PATCH ?= eco/follow_burst.patch
LPC_ECO_SYNTH_VARIANT ?= ecosyn
LPC_MEND_VARIANT ?= mend
LPC_ECO_FILES  = $(addprefix $(CURDIR)/$(LPC_ECO_WORK)/rtl/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')))
LPC_ECO_SYNTH  = $(LPC_WORK)/results/asap7/lpc/$(LPC_ECO_SYNTH_VARIANT)/1_2_yosys.v

.PHONY: eco-rtl eco-rtl-case eco-lint eco-synth

# patched copy of the frozen RTL, or a plain copy with LPC_ECO_PATCH empty
# Hunks must apply exactly, without fuzz or offset, because a patch that
# lands elsewhere means that the RTL under it is no longer the frozen one.
eco-rtl:
	rm -rf $(LPC_ECO_WORK)/rtl
	mkdir -p $(LPC_ECO_WORK)
	cp -r rtl $(LPC_ECO_WORK)/rtl
ifneq ($(LPC_ECO_PATCH),)
	patch -p1 -d $(LPC_ECO_WORK) --fuzz=0 --batch --forward --no-backup-if-mismatch \
		< $(LPC_ECO_PATCH) > $(LPC_ECO_WORK)/patch.log 2>&1 \
		|| { cat $(LPC_ECO_WORK)/patch.log; rm -rf $(LPC_ECO_WORK)/rtl; echo "ECO RTL FAIL: $(LPC_ECO_PATCH) does not apply"; exit 1; }
	if grep -E "offset|fuzz" $(LPC_ECO_WORK)/patch.log; then \
		rm -rf $(LPC_ECO_WORK)/rtl; echo "ECO RTL FAIL: $(LPC_ECO_PATCH) applies only with an offset"; exit 1; fi
	cat $(LPC_ECO_WORK)/patch.log
endif

eco-rtl-case:
	mkdir -p build
	! $(MAKE) --no-print-directory -f $(LPC_ECO_MK) eco-rtl \
		LPC_ECO_WORK=$(LPC_ECO_WORK) LPC_ECO_PATCH=tests/cases/eco/stale_context.patch > build/eco-rtl-case.log 2>&1
	grep -q "ECO RTL FAIL: tests/cases/eco/stale_context.patch does not apply" build/eco-rtl-case.log
	$(MAKE) --no-print-directory -f $(LPC_ECO_MK) eco-rtl LPC_ECO_WORK=$(LPC_ECO_WORK)

eco-lint: eco-rtl
	verilator --lint-only --top-module lpc tests/xcheck/blackboxes.v $(LPC_ECO_FILES)

# synthesis of the patched RTL, with the flow's own settings
eco-synth: eco-rtl
	$(LPC_ORFS) FLOW_VARIANT=$(LPC_ECO_SYNTH_VARIANT) NUM_CORES=4 VERILOG_FILES='$(LPC_ECO_FILES)' synth

# functional ECO on the routed database of LPC_ECO_SOURCE
# The stage copies the routed database into a variant of its own, patches
# it from the new synthesis and routes the changed nets where
# flow/eco_route.tcl is present, after which the stock steps fill the
# block and write the GDS.
LPC_ECO_SOURCE  ?= $(LPC_MEND_VARIANT)
LPC_ECO_VARIANT ?= ecofn
LPC_ECO_ROUND   ?= route
# setup margin of the flavor-swap round (ps): the paths within it are sped up
export LPC_ECO_SWAP_MARGIN ?= 10
# the ECO's routing additions (eco/eco_route_hooks.tcl): free sites kept on
# either side of each new cell while it is legalized, and the reach in x
# (um) within which the nets of the cells beside a new or resized cell are
# routed again
export LPC_ECO_PAD_SITES ?= 2
export LPC_ECO_NEIGHBOUR_UM ?= 1.0
# 1: the patch stage routes every signal net anew, clock nets excepted
export LPC_ECO_FULL_REROUTE ?= 1
LPC_ECO_RESULTS  = $(LPC_WORK)/results/asap7/lpc/$(LPC_ECO_VARIANT)
LPC_ECO_LOGS     = $(LPC_WORK)/logs/asap7/lpc/$(LPC_ECO_VARIANT)
# The ECO's sessions take the layout's thread count, since the patch stage
# routes the whole block again.
LPC_ECO_RUN      = $(LPC_ORFS) FLOW_VARIANT=$(LPC_ECO_VARIANT) NUM_CORES=$(LPC_THREADS)
LPC_ECO_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	$(if $(shell grep -s eco/eco.mk $(firstword $(MAKEFILE_LIST))),,-f $(LPC_ECO_MK))

.PHONY: eco eco-timing eco-timing-case eco-finish eco-count eco-count-cases eco-route-hooks-case

# bad case of the routing additions: a router run that leaves a violation
# must stop the stage
eco-route-hooks-case:
	mkdir -p build/eco
	openroad -no_init -exit tests/cases/eco/route_hooks_case.tcl > build/eco/route_hooks_case.log 2>&1 \
		|| { cat build/eco/route_hooks_case.log; exit 1; }
	grep -q "^route hooks case: a violation stops the stage" build/eco/route_hooks_case.log

# The ECO and its two timing rounds are keyed stages (flow/stages.mk), each
# saving its database under a name of its own, so that a run that a stop
# cut goes on from the round that it had not finished. Their keys follow
# the base variant's stages, so an ECO from another source database needs
# an LPC_ECO_VARIANT of its own.
eco: $(LPC_ECO_SYNTH)
	$(LPC_ECO_MAKE) stage-eco-apply
	if [ -f $(LPC_ECO_RESULTS)/5_eco_routed ]; then \
		$(LPC_ECO_MAKE) stage-eco-route-round stage-eco-swap-round; \
		cp $(LPC_ECO_RESULTS)/5_eco_round_swap.odb $(LPC_ECO_RESULTS)/5_eco.odb; \
		cp $(LPC_ECO_RESULTS)/5_eco_round_swap.odb $(LPC_ECO_RESULTS)/5_route.odb; \
	fi
	$(LPC_ECO_MAKE) eco-count
	if [ -f $(LPC_ECO_RESULTS)/5_eco_routed ]; then \
		$(LPC_ECO_MAKE) eco-finish; \
	else echo "eco: the changed nets are not routed, so fill and GDS are left out"; fi

.PHONY: eco-apply eco-round stage-eco-apply stage-eco-route-round stage-eco-swap-round

stage-eco-apply:
	$(call lpc_stage,eco-apply,$(LPC_ECO_VARIANT),eco,$(LPC_ECO_SYNTH_VARIANT)/eco-synth,$(LPC_ECO_RESULTS)/5_eco_applied.odb,\
		$(LPC_ECO_MAKE) eco-apply,$(LPC_ECO_VARIANT)/eco-route-round $(LPC_ECO_VARIANT)/eco-swap-round)

stage-eco-route-round:
	$(call lpc_stage,eco-route-round,$(LPC_ECO_VARIANT),eco,$(LPC_ECO_VARIANT)/eco-apply,$(LPC_ECO_RESULTS)/5_eco_round_route.odb,\
		$(LPC_ECO_MAKE) eco-round LPC_ECO_ROUND=route LPC_ECO_ROUND_FROM=5_eco_applied.odb,$(LPC_ECO_VARIANT)/eco-swap-round)

stage-eco-swap-round:
	$(call lpc_stage,eco-swap-round,$(LPC_ECO_VARIANT),eco,$(LPC_ECO_VARIANT)/eco-route-round,$(LPC_ECO_RESULTS)/5_eco_round_swap.odb,\
		$(LPC_ECO_MAKE) eco-round LPC_ECO_ROUND=swap LPC_ECO_ROUND_FROM=5_eco_round_route.odb,)

# the patch from the new synthesis, placed and routed on a copy of the
# source database
# An unrouted patch is not saved as 5_eco_applied.odb, since the stage's
# key would then keep it for every later make eco. The files that one step
# hands to the next are removed first, so that none is left from a run
# before.
eco-apply: $(LPC_ECO_SYNTH)
	mkdir -p $(LPC_ECO_RESULTS) $(LPC_ECO_LOGS)
	cp $(LPC_WORK)/results/asap7/lpc/$(LPC_ECO_SOURCE)/5_route.odb $(LPC_ECO_RESULTS)/5_eco_source.odb
	cp $(LPC_WORK)/results/asap7/lpc/$(LPC_ECO_SOURCE)/5_route.sdc $(LPC_ECO_RESULTS)/5_eco_source.sdc
	rm -f $(LPC_ECO_RESULTS)/5_eco.odb $(LPC_ECO_RESULTS)/5_eco_routed $(LPC_ECO_RESULTS)/5_route.odb $(LPC_ECO_RESULTS)/5_route.sdc \
		$(LPC_ECO_RESULTS)/5_eco_before_*.odb $(LPC_ECO_RESULTS)/5_eco_*.spef $(LPC_ECO_RESULTS)/5_eco_timed.v \
		$(LPC_ECO_RESULTS)/5_eco_applied.odb $(LPC_ECO_RESULTS)/5_eco_round_*.odb \
		$(LPC_ECO_RESULTS)/5_eco_layout.v $(LPC_ECO_RESULTS)/5_eco_liberty.txt $(LPC_ECO_RESULTS)/5_eco_positions.txt \
		$(LPC_ECO_RESULTS)/5_eco_edits.tcl \
		$(LPC_ECO_RESULTS)/5_eco_patched.v
	$(LPC_ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_4_eco_netlist \
		LPC_FLOW=$(CURDIR)/flow LPC_ECO_STEP=netlist
	PYTHONHASHSEED=0 python3 flow/eco_patch.py --layout $(LPC_ECO_RESULTS)/5_eco_layout.v --target $(LPC_ECO_SYNTH) \
		--liberty $$(cat $(LPC_ECO_RESULTS)/5_eco_liberty.txt) --tcl $(LPC_ECO_RESULTS)/5_eco_edits.tcl \
		--positions $(LPC_ECO_RESULTS)/5_eco_positions.txt \
		| tee $(LPC_ECO_LOGS)/5_4_eco_patch.log
	echo 500 > /proc/self/oom_score_adj; \
	$(LPC_ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_4_eco_functional \
		LPC_FLOW=$(CURDIR)/flow LPC_ECO_STEP=apply
	grep -q "^eco: saved" $(LPC_ECO_LOGS)/5_4_eco_functional.log
	PYTHONHASHSEED=0 python3 flow/eco_patch.py --check --layout $(LPC_ECO_RESULTS)/5_eco_patched.v --target $(LPC_ECO_SYNTH) \
		--liberty $$(cat $(LPC_ECO_RESULTS)/5_eco_liberty.txt) | tee $(LPC_ECO_LOGS)/5_4_eco_check.log
	if [ -f $(LPC_ECO_RESULTS)/5_eco_routed ]; then \
		cp $(LPC_ECO_RESULTS)/5_route.odb $(LPC_ECO_RESULTS)/5_eco_applied.odb; \
	else echo "eco-apply: the patch is not routed, so the stage keeps no result and runs again"; fi

# one timing round from the saved database of the stage before
eco-round:
	cp $(LPC_ECO_RESULTS)/$(LPC_ECO_ROUND_FROM) $(LPC_ECO_RESULTS)/5_route.odb
	$(LPC_ECO_MAKE) eco-timing
	cp $(LPC_ECO_RESULTS)/5_route.odb $(LPC_ECO_RESULTS)/5_eco_round_$(LPC_ECO_ROUND).odb

# timing rounds on the routed ECO (flow/eco_timing.tcl), each from the
# routed database's own extraction: LPC_ECO_ROUND=route repairs the patch
# alone and routes the nets that it changed, LPC_ECO_ROUND=swap only swaps
# flavors; the patch's function is checked again after each
eco-timing:
	$(LPC_ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_6_eco_$(LPC_ECO_ROUND)_extract \
		LPC_FLOW=$(CURDIR)/flow LPC_ECO_STEP=extract LPC_ECO_ROUND=$(LPC_ECO_ROUND)
	echo 500 > /proc/self/oom_score_adj; \
	$(LPC_ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_6_eco_$(LPC_ECO_ROUND) \
		LPC_FLOW=$(CURDIR)/flow LPC_ECO_STEP=repair LPC_ECO_ROUND=$(LPC_ECO_ROUND)
	grep -q "^eco timing: saved" $(LPC_ECO_LOGS)/5_6_eco_$(LPC_ECO_ROUND).log
	PYTHONHASHSEED=0 python3 flow/eco_patch.py --check --layout $(LPC_ECO_RESULTS)/5_eco_timed.v --target $(LPC_ECO_SYNTH) \
		--liberty $$(cat $(LPC_ECO_RESULTS)/5_eco_liberty.txt) | tee $(LPC_ECO_LOGS)/5_6_eco_$(LPC_ECO_ROUND)_check.log

# The swap round's wire check must fail when a net loses its wires; the case
# runs the round's second session on its own result and saves nothing.
eco-timing-case:
	! $(LPC_ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_6_eco_swap_case \
		LPC_FLOW=$(CURDIR)/flow LPC_ECO_STEP=repair LPC_ECO_ROUND=swap LPC_ECO_SWAP_SPOIL=_00312_ > /dev/null 2>&1
	grep -q "FLW-0977.*net _00312_ lost or changed its wires" $(LPC_ECO_LOGS)/5_6_eco_swap_case.log

eco-finish:
	$(LPC_ECO_RUN) do-finish
	$(LPC_ECO_RUN) do-gds

# cells added, removed and moved, and the clock network, against the start
LPC_ECO_COUNT = $(LPC_ECO_RUN) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/eco_count.py

eco-count:
	$(LPC_ECO_COUNT) RUN_LOG_NAME_STEM=5_5_eco_count LPC_COUNT_BEFORE=$(LPC_ECO_RESULTS)/5_eco_source.odb \
		LPC_COUNT_AFTER=$(LPC_ECO_RESULTS)/5_eco.odb
	grep -qx "ECO COUNT PASS" $(LPC_ECO_LOGS)/5_5_eco_count.log

# Each case spoils the start database in memory, and the count against the
# start itself must fail with the message that the case expects.
eco-count-cases:
	@mkdir -p $(LPC_ECO_LOGS)
	@passed=0; failed=0; \
	for case in tests/cases/eco_count/*.py; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		log=$(LPC_ECO_LOGS)/case_$$(basename $$case .py).log; \
		$(LPC_ECO_COUNT) RUN_LOG_NAME_STEM=case LPC_COUNT_BEFORE=$(LPC_ECO_RESULTS)/5_eco_source.odb \
			LPC_COUNT_AFTER=$(LPC_ECO_RESULTS)/5_eco_source.odb LPC_COUNT_APPLY=$(CURDIR)/$$case >$$log 2>&1 || true; \
		if grep -qx "ECO COUNT PASS" $$log; then \
			echo "$$case: the count passed a bad layout"; failed=$$((failed + 1)); \
		elif grep -q "^ECO COUNT FAIL" $$log && grep -qF -- "$$expect" $$log; then \
			echo "$$case: failed as expected ($$expect)"; passed=$$((passed + 1)); \
		else \
			echo "$$case: failed without '$$expect', see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0

# Own stand-in for sign-off's equiv where it leaves registers undecided:
# scripts/check_points.py proves each register of the run's points.txt by a
# BDD of the two cones, and its cases must fail.
LPC_POINTS        ?= build/signoff/lpc_eco/equiv/points.txt
LPC_POINTS_LAYOUT ?= $(LPC_ECO_RESULTS)/6_final.v
LPC_POINTS_WORK    = build/check_points
LPC_POINTS_CHECK   = python3 scripts/check_points.py --target $(LPC_ECO_SYNTH) \
	--liberty $$(cat $(LPC_ECO_RESULTS)/5_eco_liberty.txt)

.PHONY: check-points check-points-cases

check-points:
	mkdir -p $(LPC_POINTS_WORK)
	$(LPC_POINTS_CHECK) --layout $(LPC_POINTS_LAYOUT) --points $(LPC_POINTS) | tee $(LPC_POINTS_WORK)/check_points.log
	grep -q "^CHECK POINTS PASS" $(LPC_POINTS_WORK)/check_points.log

check-points-cases:
	mkdir -p $(LPC_POINTS_WORK)
	python3 tests/cases/check_points/spoil_register_input.py $(LPC_POINTS) $(LPC_POINTS_LAYOUT) $(LPC_POINTS_WORK)/spoiled.v
	! $(LPC_POINTS_CHECK) --layout $(LPC_POINTS_WORK)/spoiled.v --points $(LPC_POINTS) > $(LPC_POINTS_WORK)/spoiled.log 2>&1
	grep -q "differs" $(LPC_POINTS_WORK)/spoiled.log
	! $(LPC_POINTS_CHECK) --layout $(LPC_POINTS_LAYOUT) --points tests/cases/check_points/output_point.txt \
		> $(LPC_POINTS_WORK)/output_point.log 2>&1
	grep -q "CHECK POINTS FAIL: .* is not a register" $(LPC_POINTS_WORK)/output_point.log
	echo "check-points cases: 2 of 2 failed as expected"

# Two runs of the whole ECO from the same base database must give the same
# files, the GDS apart from its dates. The case spoils one byte of a copy of
# the first run's DEF, which the comparison must find.
# LPC_ECO_REPEAT_FIRST names an ECO variant already built from the same
# base database (the release run's ecofn, say), which then stands as the
# first run, so that only the second is made.
LPC_ECO_REPEAT = $(LPC_WORK)/results/asap7/lpc
LPC_ECO_REPEAT_FIRST ?=
.PHONY: eco-repeat eco-repeat-case

eco-repeat:
	$(if $(LPC_ECO_REPEAT_FIRST),test -f $(LPC_ECO_REPEAT)/$(LPC_ECO_REPEAT_FIRST)/6_final.gds,$(MAKE) --no-print-directory eco LPC_ECO_VARIANT=ecofn_r1)
	$(MAKE) --no-print-directory eco LPC_ECO_VARIANT=ecofn_r2
	mkdir -p $(LPC_ECO_LOGS)
	scripts/compare_eco.sh $(LPC_ECO_REPEAT)/$(or $(LPC_ECO_REPEAT_FIRST),ecofn_r1) $(LPC_ECO_REPEAT)/ecofn_r2 | tee $(LPC_ECO_LOGS)/eco_repeat.log

eco-repeat-case:
	rm -rf $(LPC_ECO_REPEAT)/ecofn_case
	mkdir -p $(LPC_ECO_REPEAT)/ecofn_case
	cp $(LPC_ECO_REPEAT)/$(or $(LPC_ECO_REPEAT_FIRST),ecofn_r1)/6_final.def $(LPC_ECO_REPEAT)/ecofn_case/
	printf 'X' | dd of=$(LPC_ECO_REPEAT)/ecofn_case/6_final.def bs=1 seek=100 conv=notrunc status=none
	! scripts/compare_eco.sh $(LPC_ECO_REPEAT)/$(or $(LPC_ECO_REPEAT_FIRST),ecofn_r1) $(LPC_ECO_REPEAT)/ecofn_case 6_final.def > $(LPC_ECO_REPEAT)/ecofn_case/compare.log
	grep -q "^differs  6_final.def" $(LPC_ECO_REPEAT)/ecofn_case/compare.log
