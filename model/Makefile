BUILD ?= ../build/model
THREADS ?= 4
MODELS := messages pipeline pipeline_flush

.PHONY: model clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

# the flush variant of the pipeline model runs at queue depth 2 to stay within five minutes
$(BUILD)/pipeline_flush.m: pipeline.m | $(BUILD)
	sed -e 's/^  QUEUE_DEPTH: 4;/  QUEUE_DEPTH: 2;/' -e 's/^  FLUSH_ALLOWED: 0;/  FLUSH_ALLOWED: 1;/' $< > $@

$(BUILD)/pipeline_flush.c: $(BUILD)/pipeline_flush.m
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on any error, and timeout ends a run past five minutes
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A6 '^Status' $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
