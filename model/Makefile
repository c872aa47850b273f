BUILD ?= ../build/model
THREADS ?= 4
MODELS := messages pipeline

.PHONY: model clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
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
