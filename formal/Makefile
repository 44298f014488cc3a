# Protocol models

BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

# Sizes of each run, written over the constants at the top of its model
messages_order := SLICE_COUNT=3 MESSAGE_SLICES=3 DATA_PATH=false
messages_data := SLICE_COUNT=2 MESSAGE_SLICES=1 DATA_PATH=true
slice_data := PAGE_COUNT=1 FIFO_DEPTH=1 RESPONSE_DEPTH=2 CHECK_DATA=true CHECK_LATENCY=false
slice_latency := PAGE_COUNT=1 FIFO_DEPTH=1 GEN_MODULUS=1 CHECK_DATA=false CHECK_LATENCY=true

RUNS := messages_order messages_data slice_data slice_latency

# Generate, compile and check one run.
# Arguments: run name, model file, expected result (pass, or a line the error report must hold),
# extra rumur options, constant settings.
define check
set -e; \
name=$(1); model=$(BUILD)/$(1).m; expect='$(3)'; \
cp $(CURDIR)/$(2).m $$model; \
for setting in $(5); do \
  key=$${setting%%=*}; value=$${setting#*=}; \
  sed -i "s/^  $$key: [^;]*;$$/  $$key: $$value;/" $$model; \
  grep -q "^  $$key: $$value;$$" $$model || { echo "$$name: no constant $$key in $(2).m"; exit 1; }; \
done; \
echo "$$name: generating the verifier"; \
$(RUMUR) --quiet --threads $(THREADS) $(4) --output $(BUILD)/$$name.c $$model; \
$(CC) -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
echo "$$name: checking, limit $(TIME_LIMIT) s"; \
start=$$(date +%s); status=0; \
timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$$name.log | tail -n 1); \
if [ $$status -eq 124 ]; then echo "$$name: FAIL, no result within $(TIME_LIMIT) s"; exit 1; fi; \
if [ "$$expect" = pass ]; then \
  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
    grep -m 3 -E "failed|violated|deadlock|rror" $(BUILD)/$$name.log || true; \
    echo "$$name: FAIL, see $(BUILD)/$$name.log"; exit 1; \
  fi; \
  echo "$$name: pass, $$states states in $$seconds s"; \
else \
  if [ $$status -eq 0 ] || ! grep -qF "$$expect" $(BUILD)/$$name.log; then \
    echo "$$name: FAIL, expected an error report with '$$expect', see $(BUILD)/$$name.log"; exit 1; \
  fi; \
  echo "$$name: fails as it must ($$expect), $$states states in $$seconds s"; \
fi
endef

.PHONY: all faults clean $(RUNS)

all: $(RUNS)

messages_order messages_data: | $(BUILD)
	@$(call check,$@,messages,pass,,$($@))

slice_data slice_latency: | $(BUILD)
	@$(call check,$@,slice_pipeline,pass,,$($@))

# Each known fault must be reported. The two single fill rules must pass on their own.
faults: | $(BUILD)
	@$(call check,fault_early_fill_check,messages,no stale entry is valid,,$(messages_data) FAULT_EARLY_FILL_CHECK=true)
	@$(call check,fault_no_fill_age_bound,messages,no stale entry is valid,,$(messages_data) FAULT_NO_FILL_AGE_BOUND=true)
	@$(call check,fault_no_reset_window,messages,no stale entry is valid,,$(messages_data) FAULT_NO_RESET_WINDOW=true)
	@$(call check,fault_join_newer_miss,messages,no stale entry is valid,,$(messages_data) FAULT_JOIN_NEWER_MISS=true)
	@$(call check,fault_ack_ignores_responses,messages,no stale hit is held by the port,,$(messages_data) FAULT_ACK_IGNORES_RESPONSES=true)
	@$(call check,fault_hold_without_timeout,messages,deadlock,,$(messages_data) FAULT_HOLD_WITHOUT_TIMEOUT=true)
	@$(call check,fault_hold_liveness,messages,liveness property,--deadlock-detection off,$(messages_data) FAULT_HOLD_WITHOUT_TIMEOUT=true)
	@$(call check,fault_credit_on_arrival,messages,station and FIFO entries add up,,$(messages_order) FAULT_CREDIT_ON_ARRIVAL=true)
	@$(call check,fault_ack_to_newest,messages,acknowledges SYNCs oldest first,,$(messages_order) FAULT_ACK_TO_NEWEST=true)
	@$(call check,fault_slice_early_fill_check,slice_pipeline,no stale entry is valid,,$(slice_data) FAULT_EARLY_FILL_CHECK=true)
	@$(call check,fault_slice_registered_gen_set_wins,slice_pipeline,no stale entry is valid,,$(slice_data) FAULT_REGISTERED_GEN=true FAULT_SET_WINS=true)
	@$(call check,rule_registered_gen_only,slice_pipeline,pass,,$(slice_data) FAULT_REGISTERED_GEN=true)
	@$(call check,rule_set_wins_only,slice_pipeline,pass,,$(slice_data) FAULT_SET_WINS=true)
	@$(call check,fault_ack_skips_pipeline,slice_pipeline,no stale hit is on its way,,$(slice_data) FAULT_ACK_SKIPS_PIPELINE=true)
	@$(call check,fault_drain_miscount,slice_pipeline,deadlock,,$(slice_data) FAULT_DRAIN_MISCOUNT=true)
	@$(call check,fault_drain_liveness,slice_pipeline,liveness property,--deadlock-detection off,$(slice_data) RESPONSE_DEPTH=1 FAULT_DRAIN_MISCOUNT=true)
	@$(call check,fault_lookup_priority,slice_pipeline,fill waited more than one lookup cycle,,$(slice_latency) FAULT_LOOKUP_PRIORITY=true)
	@$(call check,fault_second_waiting,slice_pipeline,lookup latency above the limit,,$(slice_latency) FAULT_SECOND_WAITING=true)
	@$(call check,fault_ready_ignores_arrival,slice_pipeline,fill buffer overflow,,$(slice_data) FAULT_READY_IGNORES_ARRIVAL=true)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
