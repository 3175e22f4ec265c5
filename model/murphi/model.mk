MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_MODELS := tracker_messages tracker_pipeline

.PHONY: model model-findings

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --quiet --output $@ $<

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	rumur --quiet --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.bin
	$< > $@ 2>&1 || { grep -v Undefined $@ | head -n 200; exit 1; }
	tail -n 6 $@

# the specification as written, and limits one step past the stated rules;
# each run must fail with the message given
MURPHI_FINDINGS := reset_preamble idle_short overflow_missing overflow_full

$(MURPHI_BUILD)/reset_preamble.m: $(MURPHI_DIR)/tracker_messages.m
	mkdir -p $(MURPHI_BUILD)
	sed -e 's/TIMED_UNKNOWN: true/TIMED_UNKNOWN: false/' $< > $@

$(MURPHI_BUILD)/idle_short.m: $(MURPHI_DIR)/tracker_messages.m
	mkdir -p $(MURPHI_BUILD)
	sed -e 's/WCK_IDLE: 2;/WCK_IDLE: 1;/' $< > $@

$(MURPHI_BUILD)/overflow_missing.m: $(MURPHI_DIR)/tracker_messages.m
	mkdir -p $(MURPHI_BUILD)
	sed -e 's/WRITE_LATENCY: 3;/WRITE_LATENCY: 4;/' -e 's/WCK_IDLE: 2;/WCK_IDLE: 3;/' $< > $@

$(MURPHI_BUILD)/overflow_full.m: $(MURPHI_DIR)/tracker_messages.m
	mkdir -p $(MURPHI_BUILD)
	sed -e 's/WRITE_LATENCY: 3;/WRITE_LATENCY: 5;/' -e 's/WCK_IDLE: 2;/WCK_IDLE: 4;/' \
	    -e 's/LOSE_BURSTS: true/LOSE_BURSTS: false/' $< > $@

$(MURPHI_BUILD)/%.finding: $(MURPHI_BUILD)/%.bin
	if $< > $@ 2>&1; then echo "$*: no counterexample"; exit 1; fi
	grep -A 2 "error trace for" $@ | tail -n 1

model-findings: $(MURPHI_FINDINGS:%=$(MURPHI_BUILD)/%.finding)
	grep -q "classed NO_SYNC in STARTING" $(MURPHI_BUILD)/reset_preamble.finding
	grep -q "classed NO_SYNC in OFF" $(MURPHI_BUILD)/idle_short.finding
	grep -q "queue overflow on a legal link" $(MURPHI_BUILD)/overflow_missing.finding
	grep -q "queue overflow on a legal link" $(MURPHI_BUILD)/overflow_full.finding
