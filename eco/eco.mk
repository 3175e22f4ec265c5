LPC_ECO_MK   := $(lastword $(MAKEFILE_LIST))
LPC_ECO_WORK  = build/eco
LPC_ECO_PATCH ?= eco/follow_burst.patch
LPC_ECO_FILES  = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))
LPC_ECO_SYNTH  = $(LPC_WORK)/results/asap7/lpc/ecosyn/1_2_yosys.v

.PHONY: eco-rtl eco-rtl-case eco-lint eco-synth

# patched copy of the frozen RTL
# Hunks must apply exactly, without fuzz or offset, because a patch that
# lands elsewhere means that the RTL under it is no longer the frozen one.
eco-rtl:
	rm -rf $(LPC_ECO_WORK)/rtl
	mkdir -p $(LPC_ECO_WORK)
	cp -r rtl $(LPC_ECO_WORK)/rtl
	patch -p1 -d $(LPC_ECO_WORK) --fuzz=0 --batch --forward --no-backup-if-mismatch \
		< $(LPC_ECO_PATCH) > $(LPC_ECO_WORK)/patch.log 2>&1 \
		|| { cat $(LPC_ECO_WORK)/patch.log; rm -rf $(LPC_ECO_WORK)/rtl; echo "ECO RTL FAIL: $(LPC_ECO_PATCH) does not apply"; exit 1; }
	if grep -E "offset|fuzz" $(LPC_ECO_WORK)/patch.log; then \
		rm -rf $(LPC_ECO_WORK)/rtl; echo "ECO RTL FAIL: $(LPC_ECO_PATCH) applies only with an offset"; exit 1; fi
	cat $(LPC_ECO_WORK)/patch.log

eco-rtl-case:
	! $(MAKE) --no-print-directory -f $(LPC_ECO_MK) eco-rtl \
		LPC_ECO_PATCH=tests/cases/eco/stale_context.patch > build/eco-rtl-case.log 2>&1
	grep -q "ECO RTL FAIL: tests/cases/eco/stale_context.patch does not apply" build/eco-rtl-case.log
	$(MAKE) --no-print-directory -f $(LPC_ECO_MK) eco-rtl

eco-lint: eco-rtl
	verilator --lint-only --top-module lpc tests/xcheck/blackboxes.v $(LPC_ECO_FILES)

# synthesis of the patched RTL, with the flow's own settings
eco-synth: eco-rtl
	$(LPC_ORFS) FLOW_VARIANT=ecosyn NUM_CORES=4 VERILOG_FILES='$(LPC_ECO_FILES)' synth
