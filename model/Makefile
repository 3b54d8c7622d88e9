BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --counterexample-trace full
CFLAGS = -O2 -mcx16

MODELS = message message_two_ways pipeline pipeline_two_exchanges

.PHONY: model $(MODELS) clean
.SECONDARY:

model: $(MODELS)

$(MODELS): %: $(BUILD)/%
	$(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -E 'failed|error' $(BUILD)/$*.log | head -5; \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: pass"

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Same model with a way for each exchange, so both hold frames in the window
$(BUILD)/message_two_ways.c: message.m | $(BUILD)
	sed 's/^  WAYS: 1;/  WAYS: 2;/' $< > $(BUILD)/message_two_ways.m
	grep -q '^  WAYS: 2;' $(BUILD)/message_two_ways.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $(BUILD)/message_two_ways.m

# Two exchanges of two frames share the release loop
$(BUILD)/pipeline_two_exchanges.c: pipeline.m | $(BUILD)
	sed 's/^  EXCHANGES: 1;/  EXCHANGES: 2;/; s/^  FRAMES: 4;/  FRAMES: 2;/' $< > $(BUILD)/pipeline_two_exchanges.m
	grep -q '^  EXCHANGES: 2;' $(BUILD)/pipeline_two_exchanges.m
	grep -q '^  FRAMES: 2;' $(BUILD)/pipeline_two_exchanges.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $(BUILD)/pipeline_two_exchanges.m

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
