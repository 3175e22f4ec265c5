FLOW_HOME   ?= /opt/orfs/flow
LPC_VARIANT ?= base
LPC_WORK    ?= $(CURDIR)/build/lpc
LPC_RESULTS  = $(LPC_WORK)/results/asap7/lpc/$(LPC_VARIANT)
LPC_LOGS     = $(LPC_WORK)/logs/asap7/lpc/$(LPC_VARIANT)
LPC_PLACED   = $(LPC_RESULTS)/3_place.odb
LPC_SIGNOFF ?= signoff/lpc.toml
# threads of each ORFS stage; runs repeat exactly at a fixed count
LPC_THREADS ?= 8

# The platform sets DONT_USE_CELLS with a plain assignment, so the list is
# given on make's command line. DFFHQx4 has no scan twin.
LPC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LPC_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(LPC_WORK) \
	FLOW_VARIANT=$(LPC_VARIANT) \
	NUM_CORES=$(LPC_THREADS) \
	DONT_USE_CELLS='$(LPC_DONT_USE)'

.PHONY: synth floorplan place cts grt route route-eco final gds pictures excerpts early check-floorplan check-floorplan-cases flow-ci clean-flow
.PHONY: check-insertion check-insertion-case check-reroute check-reroute-case

synth:
	$(LPC_ORFS) synth

floorplan:
	$(LPC_ORFS) floorplan

place:
	$(LPC_ORFS) place

# Each later stage starts from the database that the stage before it saved,
# without ORFS's own dependency chase, which would synthesize again after
# any change to the RTL.
cts:
	$(LPC_ORFS) do-cts

grt:
	$(LPC_ORFS) do-5_1_grt

route:
	$(LPC_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing ECO on the routed database, before the final report
# The extraction runs in a session of its own, because it rewrites the wires
# that the ECO keeps. The ECO replaces 5_route.odb and 5_route.sdc, and the
# comparison counts the nets that it routed again.
# A second round (LPC_ECO_ROUND=2) starts from the first round's database
# with a new extraction, which sees the nets that the first round routed,
# and also routes again the nets that LPC_ECO_REROUTE_NETS lists.
LPC_ECO_ROUND ?= 1
LPC_ECO_ROUND_LOG = $(if $(filter-out 1,$(LPC_ECO_ROUND)),_round$(LPC_ECO_ROUND))
LPC_ECO_REROUTE_NETS ?=

route-eco:
	$(LPC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_extract$(LPC_ECO_ROUND_LOG) \
		LPC_FLOW=$(CURDIR)/flow LPC_ECO_STEP=extract
	$(LPC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco$(LPC_ECO_ROUND_LOG) \
		LPC_FLOW=$(CURDIR)/flow LPC_ECO_STEP=repair \
		LPC_ECO_REROUTE_NETS=$(if $(LPC_ECO_REROUTE_NETS),$(CURDIR)/$(LPC_ECO_REROUTE_NETS))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reroute LPC_ECO_ROUND=$(LPC_ECO_ROUND)

# nets that the ECO routed again, from each net's wires before and after
LPC_REROUTE = $(LPC_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/check_reroute.py \
	LPC_REROUTE_BEFORE=$(LPC_RESULTS)/5_route_pre_eco.odb LPC_REROUTE_AFTER=$(LPC_RESULTS)/5_route.odb \
	LPC_REROUTE_NETS=$(LPC_REPORTS)/5_route_eco_nets.txt

check-reroute:
	$(LPC_REROUTE) RUN_LOG_NAME_STEM=5_5_check_reroute$(LPC_ECO_ROUND_LOG)

# Each case spoils the ECO's database in memory, and the check must fail
# with the message that the case expects.
check-reroute-case:
	@mkdir -p $(LPC_LOGS)
	@passed=0; failed=0; \
	for case in tests/cases/reroute/*.py; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		log=$(LPC_LOGS)/case_$$(basename $$case .py).log; \
		if $(LPC_REROUTE) LPC_REROUTE_APPLY=$(CURDIR)/$$case RUN_LOG_NAME_STEM=case >$$log 2>&1; then \
			echo "$$case: the check passed a bad layout"; failed=$$((failed + 1)); \
		elif grep -qF -- "$$expect" $$log; then \
			echo "$$case: failed as expected ($$expect)"; passed=$$((passed + 1)); \
		else \
			echo "$$case: failed without '$$expect', see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0

final:
	$(LPC_ORFS) do-finish

gds:
	$(LPC_ORFS) do-gds

# the final report's placement and clock pictures, scaled down for runs/
LPC_REPORTS = $(LPC_WORK)/reports/asap7/lpc/$(LPC_VARIANT)
pictures:
	convert $(LPC_REPORTS)/final_placement.webp.png -resize 1000x -colors 128 runs/final_placement.png
	convert $(LPC_REPORTS)/final_clocks.webp.png -resize 1000x -colors 128 runs/final_clocks.png

# worst setup and hold paths of the whole sign-off run and the insertion
# report, for runs/; LPC_EXCERPTS_RUN names the run in the file's header
LPC_EXCERPTS_RUN ?= the layout of variant $(LPC_VARIANT)
excerpts:
	python3 scripts/excerpts.py build/signoff/lpc $(LPC_INSERTION_LOGS) runs/signoff_excerpts.txt "$(LPC_EXCERPTS_RUN)"

early: $(LPC_PLACED)
	signoff run $(LPC_SIGNOFF) --early $(LPC_PLACED)

check-floorplan: $(LPC_PLACED)
	$(LPC_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py LPC_CHECK_ODB=$(LPC_PLACED)

# Each case spoils the placed database in one way, and the check must fail
# with the message that the case expects.
check-floorplan-cases: $(LPC_PLACED)
	@mkdir -p $(LPC_LOGS)
	@passed=0; failed=0; \
	for case in tests/cases/floorplan/*.tcl; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		log=$(LPC_LOGS)/case_$$(basename $$case .tcl).log; \
		if $(LPC_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py LPC_CHECK_ODB=$(LPC_PLACED) \
			LPC_CHECK_APPLY=$(CURDIR)/$$case RUN_LOG_NAME_STEM=case >$$log 2>&1; then \
			echo "$$case: the check passed a bad layout"; failed=$$((failed + 1)); \
		elif grep -qF -- "$$expect" $$log; then \
			echo "$$case: failed as expected ($$expect)"; passed=$$((passed + 1)); \
		else \
			echo "$$case: failed without '$$expect', see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# clock insertion delay
LPC_INSERTION_ODB   ?= $(LPC_RESULTS)/6_final.odb
LPC_INSERTION_WORK   = $(CURDIR)/build/insertion
LPC_INSERTION_LOGS   = $(LPC_INSERTION_WORK)/logs/asap7/lpc/$(LPC_VARIANT)
LPC_INSERTION_NAME  ?= insertion
LPC_INSERTION_APPLY ?=
LPC_INSERTION_SPEF  ?= $(if $(filter %/6_final.odb,$(LPC_INSERTION_ODB)),$(LPC_RESULTS)/6_final.spef)

# Each corner is loaded in an OpenROAD session of its own, because the
# latencies of several corners loaded together mix. The final layout is
# timed with the final report's extraction. A corner that ends
# without its verdict line counts as failed.
check-insertion: $(LPC_INSERTION_ODB)
	@mkdir -p $(LPC_INSERTION_LOGS)
	@failed=0; \
	for corner in SS TT FF; do \
		log=$(LPC_INSERTION_LOGS)/$(LPC_INSERTION_NAME)_$$corner.log; \
		rm -f $$log; \
		if timeout 1800 env $(LPC_ORFS) WORK_HOME=$(LPC_INSERTION_WORK) NUM_CORES=4 run \
			RUN_SCRIPT=$(CURDIR)/scripts/check_insertion.tcl RUN_LOG_NAME_STEM=$(LPC_INSERTION_NAME)_$$corner \
			LPC_INSERTION_ODB=$(LPC_INSERTION_ODB) LPC_INSERTION_CORNER=$$corner \
			LPC_INSERTION_APPLY=$(LPC_INSERTION_APPLY) LPC_SPEF=$(LPC_INSERTION_SPEF); then status=0; else status=$$?; fi; \
		if [ $$status -eq 0 ] && grep -qx "insertion $$corner: pass" $$log; then \
			:; \
		elif grep -qx "insertion $$corner: fail" $$log 2>/dev/null; then \
			failed=1; \
		else \
			echo "insertion $$corner: no result (exit $$status), see $$log"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "INSERTION PASS"; else echo "INSERTION FAIL"; exit 1; fi

# Each case spoils the database in memory, and the whole check must fail
# with the message that the case expects.
check-insertion-case: $(LPC_INSERTION_ODB)
	@mkdir -p $(LPC_INSERTION_LOGS)
	@passed=0; failed=0; \
	for case in tests/cases/insertion/*.tcl; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		name=case_$$(basename $$case .tcl); \
		log=$(LPC_INSERTION_LOGS)/$$name.log; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-insertion \
			LPC_INSERTION_APPLY=$(CURDIR)/$$case LPC_INSERTION_NAME=$$name >$$log 2>&1; then \
			echo "$$case: the check passed a bad layout"; failed=$$((failed + 1)); \
		elif grep -qx "INSERTION FAIL" $$log && grep -qF -- "$$expect" $$log; then \
			echo "$$case: failed as expected ($$expect)"; passed=$$((passed + 1)); \
		else \
			echo "$$case: failed without '$$expect', see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(LPC_PLACED):
	$(LPC_ORFS) place

# flow, constraints and floorplan in one sequence, each step timed
flow-ci:
	@mkdir -p $(LPC_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place || exit 1; \
	placed=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) early || exit 1; \
	early=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan || exit 1; \
	done=$$(date +%s); \
	printf 'flow-ci: place %d s, early %d s, check %d s, total %d s\n' \
		$$((placed - start)) $$((early - placed)) $$((done - early)) $$((done - start)) \
		| tee $(LPC_LOGS)/flow_ci_times.txt

clean-flow:
	rm -rf $(LPC_WORK)

# hold slack at FF by class of path after the tree, at global route and
# after routing (extracted), and the change between the last two
LPC_HOLD_WORK = $(LPC_WORK)/hold_classes/$(LPC_VARIANT)
LPC_HOLD_STAGES = cts:4_cts.odb:placement grt:5_1_grt.odb:grt route:5_route_routed.odb:extract
.PHONY: hold-classes

hold-classes:
	@mkdir -p $(LPC_HOLD_WORK)
	@for entry in $(LPC_HOLD_STAGES); do \
		IFS=: read -r stage odb parasitics <<< "$$entry"; \
		$(LPC_ORFS) NUM_CORES=4 WORK_HOME=$(LPC_HOLD_WORK)/orfs run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl \
			RUN_LOG_NAME_STEM=hold_classes_$$stage LPC_FLOW=$(CURDIR)/flow LPC_HOLD_CORNER=FF \
			LPC_HOLD_ODB=$(LPC_RESULTS)/$$odb LPC_HOLD_PARASITICS=$$parasitics \
			LPC_HOLD_OUT=$(LPC_HOLD_WORK)/$$stage > $(LPC_HOLD_WORK)/$$stage.log 2>&1 || { tail -n 20 $(LPC_HOLD_WORK)/$$stage.log; exit 1; }; \
		grep -q "^hold classes: done" $(LPC_HOLD_WORK)/$$stage.log || { echo "hold classes: $$stage did not finish"; exit 1; }; \
	done
	python3 scripts/hold_classes.py $(LPC_HOLD_WORK)/grt $(LPC_HOLD_WORK)/route $(LPC_HOLD_WORK)/cts | tee $(LPC_HOLD_WORK)/summary.txt
