MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)../build/model)
THREADS := 8
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --colour off

# CONFIGURATIONS
# Each run is a model and a set of constant overrides, written to a copy under build/model.
RUNS := messages_host messages_flip messages_pages messages_one_entry messages_flip_back pipeline_order \
  pipeline_two_lines

# The message model spends a budget of agent actions and then must drain, so a stuck state is
# a deadlock. The pipeline clock always ticks, so there a deadlock is a state whose rules all
# lead back to itself.
messages_host.source := messages
messages_host.deadlock := stuck
messages_host.constants := PAGE_LINES=1

messages_flip.source := messages
messages_flip.deadlock := stuck
messages_flip.constants := HOST_LINES=0

messages_pages.source := messages
messages_pages.deadlock := stuck
messages_pages.constants := HOST_LINES=0 DEVICE_PAGES=2 PAGE_LINES=1

# One general entry, so that a flip line held in a general entry leaves none for the host's writes.
messages_one_entry.source := messages
messages_one_entry.deadlock := stuck
messages_one_entry.constants := HOST_LINES=0 GENERAL_ENTRIES=1

# Two pages of two lines, so that a flip back meets a flip or a host access of the other page.
# Only three agent actions fit in the time limit.
messages_flip_back.source := messages
messages_flip_back.deadlock := stuck
messages_flip_back.constants := HOST_LINES=0 DEVICE_PAGES=2 PAGE_LINES=2 OPERATIONS=3

pipeline_order.source := pipeline
pipeline_order.deadlock := stuttering
pipeline_order.constants := HEADERS=8 GENERAL_ENTRIES=3

pipeline_two_lines.source := pipeline
pipeline_two_lines.deadlock := stuttering
pipeline_two_lines.constants := LINES=2

.PHONY: model variant clean
model: $(addprefix $(BUILD)/,$(addsuffix .result,$(RUNS)))

# The check passes only on rumur's own "No error found" line, so a run that is cut by the
# time limit, crashes or reports an error fails.
define run_rules
$(BUILD)/$(1).m: $(MODEL_DIR)$($(1).source).m $(MODEL_DIR)Makefile
	mkdir -p $(BUILD)
	cp $$< $$@
	for pair in $($(1).constants); do \
	  name=$$$${pair%%=*}; value=$$$${pair#*=}; \
	  grep -q "^  $$$$name: " $$@ || { echo "$$$$name is not a constant of $$<"; exit 1; }; \
	  sed -i "s/^  $$$$name: [^;]*;/  $$$$name: $$$$value;/" $$@; \
	done

$(BUILD)/$(1): $(BUILD)/$(1).m
	rumur $(RUMUR_FLAGS) --deadlock-detection $($(1).deadlock) --output $$@.c $$<
	cc -O2 -mcx16 -o $$@ $$@.c -lpthread

$(BUILD)/$(1).result: $(BUILD)/$(1)
	timeout $(TIME_LIMIT) $$< > $$@.log 2>&1 || true
	grep -q "No error found" $$@.log || { tail -n 40 $$@.log; echo "$(1) FAILED"; exit 1; }
	grep -A2 "State Space Explored" $$@.log | tail -n 1 | tee $$@
endef
$(foreach run,$(RUNS),$(eval $(call run_rules,$(run))))

# Known-bad rule, for example: make -f model/Makefile variant RUN=messages_host VARIANT=1
variant: $(BUILD)/$(RUN).m
	sed "s/^  VARIANT: [^;]*;/  VARIANT: $(VARIANT);/" $< > $(BUILD)/$(RUN)_v$(VARIANT).m
	rumur $(RUMUR_FLAGS) --deadlock-detection $($(RUN).deadlock) --output $(BUILD)/$(RUN)_v$(VARIANT).c $(BUILD)/$(RUN)_v$(VARIANT).m
	cc -O2 -mcx16 -o $(BUILD)/$(RUN)_v$(VARIANT) $(BUILD)/$(RUN)_v$(VARIANT).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(RUN)_v$(VARIANT) > $(BUILD)/$(RUN)_v$(VARIANT).log 2>&1 || true
	grep -v "^	 thread" $(BUILD)/$(RUN)_v$(VARIANT).log | sed -n '/error trace/,/^Startstate/p;/^Rule/p;/Status/,$$p'

clean:
	rm -rf $(BUILD)
