# BAND PROTOCOL MODEL
BAND_MODEL := model/band_protocol.m
BAND_MODEL_DIR := $(BUILD)/model
BAND_MODEL_THREADS := 4
BAND_MODEL_TIMEOUT := 300
BAND_MODEL_CFLAGS := -O2 -mcx16 -std=c11 -pthread
RUMUR_FLAGS := --colour off --deadlock-detection stuttering

.PHONY: model model-bad rumur-present

rumur-present:
	@command -v rumur >/dev/null || { echo "rumur not found: install the Debian package rumur (apt-get install rumur)" >&2; exit 1; }

# The verifier exits non-zero on any violation, and timeout gives 124.
model: rumur-present
	mkdir -p $(BAND_MODEL_DIR)
	rumur $(RUMUR_FLAGS) --threads $(BAND_MODEL_THREADS) --output $(BAND_MODEL_DIR)/band_protocol.c $(BAND_MODEL)
	cc $(BAND_MODEL_CFLAGS) -o $(BAND_MODEL_DIR)/band_protocol $(BAND_MODEL_DIR)/band_protocol.c
	@rc=0; \
	timeout $(BAND_MODEL_TIMEOUT) $(BAND_MODEL_DIR)/band_protocol > $(BAND_MODEL_DIR)/band_protocol.log 2>&1 || rc=$$?; \
	tail -n 12 $(BAND_MODEL_DIR)/band_protocol.log; \
	if [ $$rc -eq 124 ]; then echo "model: time-out after $(BAND_MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$rc -ne 0 ]; then echo "model: violation, trace in $(BAND_MODEL_DIR)/band_protocol.log" >&2; exit 1; fi; \
	grep -q "No error found" $(BAND_MODEL_DIR)/band_protocol.log || { echo "model: no verdict in $(BAND_MODEL_DIR)/band_protocol.log" >&2; exit 1; }

# BAD PROTOCOLS
# Each rule is cleared alone, and the target passes only when the checker
# reports the violation that the rule exists to prevent. One thread keeps the
# search order, so every run prints the same shortest trace.
BAND_MODEL_RULES := BAND_WAITS_FOR_BEGIN RESET_PENDING_FLOP FINAL_MINIMUM_DRAINS
EXPECT_BAND_WAITS_FOR_BEGIN := band word (written in the cycle it is read|of another row or frame)
EXPECT_RESET_PENDING_FLOP := a running block holds its block register|from before the core reset|band word of another row or frame
EXPECT_FINAL_MINIMUM_DRAINS := liveness property "every frame can finish and the next one start" violated

model-bad: $(addprefix model-bad-,$(BAND_MODEL_RULES))

model-bad-%: rumur-present
	mkdir -p $(BAND_MODEL_DIR)
	sed 's/^  $*: true;/  $*: false;/' $(BAND_MODEL) > $(BAND_MODEL_DIR)/without_$*.m
	grep -q '^  $*: false;' $(BAND_MODEL_DIR)/without_$*.m
	rumur $(RUMUR_FLAGS) --threads 1 --output $(BAND_MODEL_DIR)/without_$*.c $(BAND_MODEL_DIR)/without_$*.m
	cc $(BAND_MODEL_CFLAGS) -o $(BAND_MODEL_DIR)/without_$* $(BAND_MODEL_DIR)/without_$*.c
	@rc=0; \
	timeout $(BAND_MODEL_TIMEOUT) $(BAND_MODEL_DIR)/without_$* > $(BAND_MODEL_DIR)/without_$*.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 0 ]; then echo "model-bad: $* cleared and no violation found" >&2; exit 1; fi; \
	if [ $$rc -eq 124 ]; then echo "model-bad: $* cleared, time-out after $(BAND_MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	grep -E '$(EXPECT_$*)' $(BAND_MODEL_DIR)/without_$*.log || { echo "model-bad: $* cleared, unexpected result in $(BAND_MODEL_DIR)/without_$*.log" >&2; exit 1; }; \
	echo "model-bad: $* cleared, violation reported as expected"
