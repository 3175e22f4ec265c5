# hand-off views of a finished layout
REV ?= base
LPC_HANDOFF_VARIANT_base ?= $(LPC_MEND_VARIANT)
LPC_HANDOFF_VARIANT_eco  ?= $(LPC_ECO_VARIANT)
LPC_HANDOFF_VARIANT ?= $(LPC_HANDOFF_VARIANT_$(REV))
LPC_HANDOFF_RESULTS  = $(LPC_WORK)/results/asap7/lpc/$(LPC_HANDOFF_VARIANT)
LPC_HANDOFF_ODB     ?= $(or $(LPC_HANDOFF_ODB_$(REV)),$(LPC_HANDOFF_RESULTS)/6_final.odb)
LPC_HANDOFF_NETLIST ?= $(or $(LPC_HANDOFF_NETLIST_$(REV)),$(LPC_HANDOFF_RESULTS)/6_final.v)
LPC_HANDOFF_GDS     ?= $(or $(LPC_HANDOFF_GDS_$(REV)),$(LPC_HANDOFF_RESULTS)/6_final.gds)
LPC_HANDOFF_ACTIVITY_base ?= $(CURDIR)/build/signoff/lpc/activity/activity.tcl
LPC_HANDOFF_ACTIVITY_eco  ?= $(CURDIR)/build/signoff/lpc_eco/activity/activity.tcl
LPC_HANDOFF_ACTIVITY ?= $(LPC_HANDOFF_ACTIVITY_$(REV))
LPC_HANDOFF_DIR      = $(CURDIR)/build/handoff/$(REV)
LPC_HANDOFF_WORK     = $(CURDIR)/build/handoff_work/$(REV)
LPC_HANDOFF_LOGS     = $(LPC_HANDOFF_WORK)/logs/asap7/lpc/$(LPC_HANDOFF_VARIANT)
LPC_HANDOFF_CHECK    = python3 flow/handoff/check_views.py $(LPC_HANDOFF_DIR)

.PHONY: handoff handoff-cases integration-pins

# One OpenROAD session on 4 threads: script, log name, settings. The session
# writes its log under LPC_HANDOFF_LOGS, and a failure shows its end.
lpc_handoff_run = echo 500 > /proc/self/oom_score_adj; timeout 3600 env $(LPC_ORFS) WORK_HOME=$(LPC_HANDOFF_WORK) FLOW_VARIANT=$(LPC_HANDOFF_VARIANT) \
	NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/handoff/$(1).tcl RUN_LOG_NAME_STEM=$(2) LPC_FLOW=$(CURDIR)/flow \
	LPC_HANDOFF_ODB=$(LPC_HANDOFF_ODB) LPC_HANDOFF_DIR=$(LPC_HANDOFF_DIR) LPC_HANDOFF_WORK=$(LPC_HANDOFF_WORK) $(3) \
	> /dev/null || { tail -n 20 $(LPC_HANDOFF_LOGS)/$(2).log; echo "handoff FAIL $(2): see $(LPC_HANDOFF_LOGS)/$(2).log"; exit 1; }
lpc_handoff_time = echo "handoff $(REV): $(1) after $$(( $$(date +%s) - $$(cat $(LPC_HANDOFF_WORK)/start) )) s"

# inputs of the IR sessions
LPC_HANDOFF_IR_INPUTS = LPC_HANDOFF_SPEF=$(LPC_HANDOFF_DIR)/lpc_TT.spef LPC_HANDOFF_SDC=$(LPC_HANDOFF_DIR)/lpc_func.sdc \
	LPC_HANDOFF_LIMITS=$(CURDIR)/signoff/lpc.limits.toml LPC_HANDOFF_SOURCES=$(CURDIR)/signoff/lpc.power.toml

# Each view is checked as soon as it is written, so a failed or empty
# step stops the target.
handoff:
	@case "$(REV)" in base|eco) ;; *) echo "handoff FAIL: REV is '$(REV)', not base or eco"; exit 1;; esac
	@echo "handoff $(REV): variant $(LPC_HANDOFF_VARIANT), $(LPC_HANDOFF_ODB)"
	@for file in $(LPC_HANDOFF_ODB) $(LPC_HANDOFF_NETLIST) $(LPC_HANDOFF_GDS); do \
		test -s $$file || { echo "handoff FAIL: no $$file"; exit 1; }; \
	done
	rm -rf $(LPC_HANDOFF_DIR) $(LPC_HANDOFF_WORK)
	mkdir -p $(LPC_HANDOFF_DIR) $(LPC_HANDOFF_LOGS)
	date +%s > $(LPC_HANDOFF_WORK)/start

	# layout and netlist
	cp $(LPC_HANDOFF_GDS) $(LPC_HANDOFF_DIR)/lpc.gds
	cp $(LPC_HANDOFF_NETLIST) $(LPC_HANDOFF_DIR)/lpc.v
	$(LPC_HANDOFF_CHECK) gds netlist

	# parasitics
	for corner in SS TT FF; do \
		$(call lpc_handoff_run,spef,spef_$$corner,LPC_HANDOFF_CORNER=$$corner LPC_HANDOFF_OUT=$(LPC_HANDOFF_DIR)/lpc_$$corner.spef); \
	done
	$(LPC_HANDOFF_CHECK) spef
	@$(call lpc_handoff_time,spef)

	# constraints
	for mode in func shift; do \
		$(call lpc_handoff_run,sdc,sdc_$$mode,LPC_HANDOFF_MODE=$$mode LPC_HANDOFF_OUT=$(LPC_HANDOFF_DIR)/lpc_$$mode.sdc \
			$$([ $$mode = func ] && echo LPC_HANDOFF_MODEL_SDC=$(LPC_HANDOFF_WORK)/lpc_func_model.sdc) \
			$(foreach corner,SS TT FF,LPC_HANDOFF_SPEF_$(corner)=$(LPC_HANDOFF_DIR)/lpc_$(corner).spef)); \
	done
	$(LPC_HANDOFF_CHECK) sdc
	@$(call lpc_handoff_time,sdc)

	# timing reports
	for run in func:setup:SS func:hold:FF shift:setup:SS shift:hold:FF; do \
		IFS=: read mode check corner <<< "$$run"; \
		$(call lpc_handoff_run,timing,timing_$${mode}_$${check}_$$corner,LPC_HANDOFF_MODE=$$mode LPC_HANDOFF_CHECK=$$check \
			LPC_HANDOFF_CORNER=$$corner LPC_HANDOFF_SPEF=$(LPC_HANDOFF_DIR)/lpc_$$corner.spef \
			LPC_HANDOFF_SDC=$(LPC_HANDOFF_DIR)/lpc_$$mode.sdc \
			LPC_HANDOFF_OUT=$(LPC_HANDOFF_DIR)/timing_$${mode}_$${check}_$$corner.rpt); \
	done
	$(LPC_HANDOFF_CHECK) timing
	@$(call lpc_handoff_time,timing)

	# static IR drop
	$(call lpc_handoff_run,ir,ir,$(LPC_HANDOFF_IR_INPUTS) LPC_HANDOFF_ACTIVITY=$(LPC_HANDOFF_ACTIVITY))
	$(LPC_HANDOFF_CHECK) ir
	@$(call lpc_handoff_time,ir)

	# abstract
	$(call lpc_handoff_run,abstract,abstract,LPC_HANDOFF_OUT=$(LPC_HANDOFF_DIR)/lpc.lef)
	$(LPC_HANDOFF_CHECK) lef
	@$(call lpc_handoff_time,lef)

	# pin map
	$(call lpc_handoff_run,pins,pins,LPC_HANDOFF_OUT=$(LPC_HANDOFF_DIR)/lpc_pins.csv)
	$(LPC_HANDOFF_CHECK) pins

	# timing models
	for corner in SS TT FF; do \
		$(call lpc_handoff_run,model,model_$$corner,LPC_HANDOFF_CORNER=$$corner LPC_HANDOFF_SPEF=$(LPC_HANDOFF_DIR)/lpc_$$corner.spef \
			LPC_HANDOFF_SDC=$(LPC_HANDOFF_WORK)/lpc_func_model.sdc LPC_HANDOFF_OUT=$(LPC_HANDOFF_DIR)/lpc_$$corner.lib); \
	done
	$(LPC_HANDOFF_CHECK) liberty
	@$(call lpc_handoff_time,liberty)

	# sources and checksums
	cd $(LPC_HANDOFF_DIR) && { \
		echo "revision $(REV)"; \
		echo "variant $(LPC_HANDOFF_VARIANT)"; \
		echo "database $(LPC_HANDOFF_ODB)"; \
		echo "netlist $(LPC_HANDOFF_NETLIST)"; \
		echo "gds $(LPC_HANDOFF_GDS)"; \
		echo "commit $$(git -C $(CURDIR) rev-parse --short HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- \
			flow/handoff flow/handoff.mk constraints || echo ', with local changes to the hand-off scripts or constraints')"; \
		md5sum $$(ls | grep -vx MANIFEST); \
	} > MANIFEST

	$(LPC_HANDOFF_CHECK)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-cases REV=$(REV)
	@$(call lpc_handoff_time,done)

# Each shell case spoils a linked copy of the views by replacing or removing
# a file, and the check must fail with the message that the case expects.
# Each Tcl case gives one of the input readers of the sessions (library
# copy, feed points, macro power) a bad file, which must stop it. Each
# activity case writes a bad copy of the workload activity, or none, and the
# IR session must stop on it before the grid is analyzed.
handoff-cases:
	@mkdir -p $(LPC_HANDOFF_WORK)/cases
	@passed=0; failed=0; \
	for case in tests/cases/handoff/*.sh; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		copy=$(LPC_HANDOFF_WORK)/cases/$$(basename $$case .sh); \
		rm -rf $$copy; mkdir -p $$(dirname $$copy); \
		cp -al $(LPC_HANDOFF_DIR) $$copy; \
		(cd $$copy && bash $(CURDIR)/$$case); \
		if python3 flow/handoff/check_views.py $$copy > $$copy.log 2>&1; then \
			echo "$$case: the check passed bad views"; failed=$$((failed + 1)); \
		elif grep -qF -- "$$expect" $$copy.log; then \
			echo "$$case: failed as expected ($$expect)"; passed=$$((passed + 1)); \
		else \
			echo "$$case: failed without '$$expect', see $$copy.log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	for case in tests/cases/handoff/*.tcl; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		log=$(LPC_HANDOFF_WORK)/cases/$$(basename $$case .tcl).log; \
		if tclsh $$case $(LPC_HANDOFF_WORK)/cases/$$(basename $$case .tcl) > $$log 2>&1; then \
			echo "$$case: the reader passed a bad file"; failed=$$((failed + 1)); \
		elif grep -qF -- "$$expect" $$log; then \
			echo "$$case: failed as expected ($$expect)"; passed=$$((passed + 1)); \
		else \
			echo "$$case: failed without '$$expect', see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	for case in tests/cases/handoff/activity/*.sh; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		work=$(LPC_HANDOFF_WORK)/cases/activity_$$(basename $$case .sh); \
		rm -rf $$work; mkdir -p $$work; \
		bash $$case $(LPC_HANDOFF_ACTIVITY) $$work/activity.tcl; \
		if timeout 1800 env $(LPC_ORFS) WORK_HOME=$$work FLOW_VARIANT=$(LPC_HANDOFF_VARIANT) NUM_CORES=4 run \
			RUN_SCRIPT=$(CURDIR)/flow/handoff/ir.tcl RUN_LOG_NAME_STEM=ir LPC_FLOW=$(CURDIR)/flow LPC_HANDOFF_ODB=$(LPC_HANDOFF_ODB) \
			LPC_HANDOFF_DIR=$$work LPC_HANDOFF_WORK=$$work $(LPC_HANDOFF_IR_INPUTS) LPC_HANDOFF_ACTIVITY=$$work/activity.tcl \
			> $$work.log 2>&1; then \
			echo "$$case: the IR session passed a bad activity"; failed=$$((failed + 1)); \
		elif grep -qF -- "$$expect" $$work.log; then \
			echo "$$case: failed as expected ($$expect)"; passed=$$((passed + 1)); \
		else \
			echo "$$case: failed without '$$expect', see $$work.log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# pin table of the integration guide, from the pin map of a hand-off
integration-pins:
	python3 flow/handoff/pin_table.py $(LPC_HANDOFF_DIR)/lpc_pins.csv doc/integration.rst
