# The base revision is the layout of release 1.1, whose RTL differs from
# rtl/ only in the files of eco/layout_rtl/, taken to rtl/ by a functional
# ECO of its own (variant mend). The ECO revision starts from that ECO's
# routed database. The layout's stages read the files of eco/layout_rtl/ in
# place of those of rtl/, and scripts/stage_key.sh keys them so.
LPC_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LPC_LAYOUT_FILES = $(foreach file,$(LPC_DESIGN_FILES),$(CURDIR)/$(or $(wildcard eco/layout_rtl/$(notdir $(file))),$(file)))
LPC_ORFS += VERILOG_FILES='$(LPC_LAYOUT_FILES)'

# The patch is small, so the mend routes only the nets that it changed.
LPC_MEND_ARGS = LPC_ECO_VARIANT=$(LPC_MEND_VARIANT) LPC_ECO_SYNTH_VARIANT=mendsyn LPC_ECO_WORK=build/mend \
	LPC_ECO_PATCH= LPC_ECO_SOURCE=$(LPC_VARIANT) LPC_ECO_FULL_REROUTE=0
LPC_MEND_RESULTS = $(LPC_WORK)/results/asap7/lpc/$(LPC_MEND_VARIANT)

.PHONY: mend

mend:
	$(MAKE) --no-print-directory $(LPC_MEND_ARGS) eco-rtl stage-eco-synth stage-eco
