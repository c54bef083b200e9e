# Murphi models of the ordering protocol and the slice interlock

BUILD ?= $(abspath ../../build/murphi)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300

.PHONY: model protocol interlock interlock-prefix interlock-release-last clean
.SECONDARY:

model: protocol interlock interlock-prefix interlock-release-last

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/interlock_prefix.c: interlock.m | $(BUILD)
	sed 's/ADMIT_AFTER_RETIRE: true;/ADMIT_AFTER_RETIRE: false;/' $< > $(BUILD)/interlock_prefix.m
	grep -q 'ADMIT_AFTER_RETIRE: false;' $(BUILD)/interlock_prefix.m
	$(RUMUR) --threads $(THREADS) --output $@ $(BUILD)/interlock_prefix.m

$(BUILD)/interlock_release_last.c: interlock.m | $(BUILD)
	sed 's/ANSWER_CLEAR_LAST: true;/ANSWER_CLEAR_LAST: false;/' $< > $(BUILD)/interlock_release_last.m
	grep -q 'ANSWER_CLEAR_LAST: false;' $(BUILD)/interlock_release_last.m
	$(RUMUR) --threads $(THREADS) --output $@ $(BUILD)/interlock_release_last.m

# -march=native is avoided because the installed compiler miscompiles under it
$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when the verifier exits cleanly within the limit and says so
protocol interlock: %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	grep 'states,' $(BUILD)/$@.log

# The interlock before the admission fix must fail, which shows that its checks can fail
interlock-prefix: $(BUILD)/interlock_prefix
	! timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1
	grep -q 'invariant "a pixel with outstanding work has a released operation or waits for the sweep" failed' $(BUILD)/$@.log
	@echo "interlock before the admission fix fails as expected"

# An entry released in the cycle of its early beat must not owe a second one
interlock-release-last: $(BUILD)/interlock_release_last
	! timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1
	grep -q 'operation answered twice' $(BUILD)/$@.log
	@echo "interlock with the release after the answered clear fails as expected"

clean:
	rm -rf $(BUILD)
