# Resumable layout stages for make layout and make signoff
# Each stage keeps a key of what it read (scripts/stage_key.sh) under
# build/lpc/stamps/VARIANT, and runs again only when the key changed or its
# result is missing. A fresh checkout has new file dates, after which ORFS's
# own chase would redo every stage, so the stages run ORFS's do- targets
# instead, and a whole run that a stop interrupts goes on from the stage
# that it had not finished, as long as build/ is kept. A stage that runs
# removes the keys of the stages after it.

LPC_STAMPS = $(LPC_WORK)/stamps
# make -n runs the lines that call make, so a dry run must write no key
LPC_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
COMMA := ,
LPC_STAGE_SETTINGS = $(LPC_THREADS) '$(LPC_DONT_USE)'

# $(call lpc_stage,NAME,VARIANT,SOURCES,PREVIOUS,RESULT,COMMAND,LATER)
# PREVIOUS is VARIANT/NAME of the stage before, or empty for the first one.
define lpc_stage
	@mkdir -p $(LPC_STAMPS)/$(2)
	@key=$$(scripts/stage_key.sh $(1) $(3) $(if $(4),$(LPC_STAMPS)/$(4).key,-) $(2) $(LPC_STAGE_SETTINGS)); \
	if [ -f $(LPC_STAMPS)/$(2)/$(1).key ] && [ "$$(cat $(LPC_STAMPS)/$(2)/$(1).key)" = "$$key" ] && [ -s $(5) ]; then \
		echo "stage $(2)/$(1): kept, its inputs are unchanged (key $$key)"; \
	else \
		echo "stage $(2)/$(1): runs (key $$key)"; \
		rm -f $(LPC_STAMPS)/$(2)/$(1).key $(foreach later,$(7),$(LPC_STAMPS)/$(later).key); \
		( $(6) ) || { echo "stage $(2)/$(1): failed"; exit 1; }; \
		$(if $(LPC_DRY_RUN),: dry run$(COMMA) no key written,echo "$$key" > $(LPC_STAMPS)/$(2)/$(1).key); \
	fi
endef

LPC_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
LPC_BASE_STAGES = synth floorplan place cts grt route route-eco-1 route-eco-2 final gds
lpc_later = $(addprefix $(LPC_VARIANT)/,$(wordlist $(1),99,$(LPC_BASE_STAGES))) \
	$(LPC_ECO_SYNTH_VARIANT)/eco-synth $(LPC_ECO_VARIANT)/eco

.PHONY: $(addprefix stage-,$(LPC_BASE_STAGES)) stage-eco-synth stage-eco

stage-synth:
	$(call lpc_stage,synth,$(LPC_VARIANT),base,,$(LPC_RESULTS)/1_synth.odb,$(LPC_ORFS) clean_synth && $(LPC_ORFS) synth,$(call lpc_later,2))

stage-floorplan:
	$(call lpc_stage,floorplan,$(LPC_VARIANT),base,$(LPC_VARIANT)/synth,$(LPC_RESULTS)/2_floorplan.odb,$(LPC_ORFS) do-floorplan,$(call lpc_later,3))

stage-place:
	$(call lpc_stage,place,$(LPC_VARIANT),base,$(LPC_VARIANT)/floorplan,$(LPC_RESULTS)/3_place.odb,$(LPC_ORFS) do-place,$(call lpc_later,4))

stage-cts:
	$(call lpc_stage,cts,$(LPC_VARIANT),base,$(LPC_VARIANT)/place,$(LPC_RESULTS)/4_cts.odb,$(LPC_SUBMAKE) cts,$(call lpc_later,5))

stage-grt:
	$(call lpc_stage,grt,$(LPC_VARIANT),base,$(LPC_VARIANT)/cts,$(LPC_RESULTS)/5_1_grt.odb,$(LPC_SUBMAKE) grt,$(call lpc_later,6))

# The ECO rounds rewrite 5_route.odb, so each stage saves its result under a
# name of its own, and the next one starts from that copy: a round that a
# stop interrupted after it wrote 5_route.odb then starts again from the
# right database.
stage-route:
	$(call lpc_stage,route,$(LPC_VARIANT),base,$(LPC_VARIANT)/grt,$(LPC_RESULTS)/5_route_routed.odb,$(LPC_SUBMAKE) route && \
		cp $(LPC_RESULTS)/5_route.odb $(LPC_RESULTS)/5_route_routed.odb,$(call lpc_later,7))

stage-route-eco-1:
	$(call lpc_stage,route-eco-1,$(LPC_VARIANT),base,$(LPC_VARIANT)/route,$(LPC_RESULTS)/5_route_eco1.odb,\
		cp $(LPC_RESULTS)/5_route_routed.odb $(LPC_RESULTS)/5_route.odb && $(LPC_SUBMAKE) route-eco && \
		cp $(LPC_RESULTS)/5_route.odb $(LPC_RESULTS)/5_route_eco1.odb,$(call lpc_later,8))

stage-route-eco-2:
	$(call lpc_stage,route-eco-2,$(LPC_VARIANT),base,$(LPC_VARIANT)/route-eco-1,$(LPC_RESULTS)/5_route_eco2.odb,\
		cp $(LPC_RESULTS)/5_route_eco1.odb $(LPC_RESULTS)/5_route.odb && \
		$(LPC_SUBMAKE) route-eco LPC_ECO_ROUND=2 LPC_ECO_REROUTE_NETS=flow/eco_reroute_nets.txt && \
		cp $(LPC_RESULTS)/5_route.odb $(LPC_RESULTS)/5_route_eco2.odb,$(call lpc_later,9))

stage-final:
	$(call lpc_stage,final,$(LPC_VARIANT),base,$(LPC_VARIANT)/route-eco-2,$(LPC_RESULTS)/6_final.odb,\
		cp $(LPC_RESULTS)/5_route_eco2.odb $(LPC_RESULTS)/5_route.odb && $(LPC_SUBMAKE) final,$(call lpc_later,10))

stage-gds:
	$(call lpc_stage,gds,$(LPC_VARIANT),base,$(LPC_VARIANT)/final,$(LPC_RESULTS)/6_final.gds,$(LPC_SUBMAKE) gds,$(call lpc_later,11))

# the ECO revision: its synthesis, and the whole ECO stage on the base's
# final routed database (make eco, which starts from a copy of it each time)
stage-eco-synth:
	$(call lpc_stage,eco-synth,$(LPC_ECO_SYNTH_VARIANT),eco,$(LPC_VARIANT)/gds,$(LPC_ECO_SYNTH),\
		$(LPC_ORFS) FLOW_VARIANT=$(LPC_ECO_SYNTH_VARIANT) clean_synth && $(LPC_SUBMAKE) eco-synth,$(LPC_ECO_VARIANT)/eco)

stage-eco:
	$(call lpc_stage,eco,$(LPC_ECO_VARIANT),eco,$(LPC_ECO_SYNTH_VARIANT)/eco-synth,$(LPC_ECO_RESULTS)/6_final.gds,$(LPC_SUBMAKE) eco,)
