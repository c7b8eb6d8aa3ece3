BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300
RUMUR ?= rumur
ifeq ($(origin CC),default)
CC := gcc
endif
CFLAGS ?= -O2 -mcx16

# RUNS
# Each run names its model and the constants it sets. Sizes are the smallest at which the
# requests of that run collide (Protocol models, section Sizes and runs).
messages_order := ctx_messages.m STAGES=4 HANDLES=2 WAYS=1 LOCK_ENTRIES=3 MISS_ENTRIES=1 WRITEBACK_ENTRIES=1
messages_misses := ctx_messages.m STAGES=2 HANDLES=2 WAYS=1 LOCK_ENTRIES=2 MISS_ENTRIES=2 WRITEBACK_ENTRIES=2
messages_victims := ctx_messages.m STAGES=2 HANDLES=3 WAYS=2 LOCK_ENTRIES=1 MISS_ENTRIES=1 WRITEBACK_ENTRIES=1
pipeline_locks := ctx_pipeline.m STAGES=3 HANDLES=1 WAYS=1 LOCK_ENTRIES=2 VALUES=2
pipeline_victims := ctx_pipeline.m STAGES=2 HANDLES=2 WAYS=1 LOCK_ENTRIES=2 VALUES=1
pipeline_data := ctx_pipeline.m STAGES=1 HANDLES=2 WAYS=1 LOCK_ENTRIES=2 VALUES=2
pipeline_ways := ctx_pipeline.m STAGES=1 HANDLES=2 WAYS=2 LOCK_ENTRIES=2 VALUES=1

RUNS := messages_order messages_misses messages_victims pipeline_locks pipeline_victims pipeline_data \
	pipeline_ways

# DELIBERATE FAULTS
# Each must fail with the given message.
messages_small := ctx_messages.m STAGES=2 HANDLES=2 WAYS=1 LOCK_ENTRIES=2 MISS_ENTRIES=1 WRITEBACK_ENTRIES=1
pipeline_small := ctx_pipeline.m STAGES=3 HANDLES=1 WAYS=1 LOCK_ENTRIES=2 VALUES=2

bad_messages_refusal_keeps_grant := $(messages_small) FAULT=1
bad_messages_refusal_keeps_grant.expect := lock table and stages agree
bad_messages_fetch_ignores_writeback := $(messages_small) FAULT=2
bad_messages_fetch_ignores_writeback.expect := cached contexts are current
bad_messages_youngest_waiter_first := ctx_messages.m STAGES=4 HANDLES=1 WAYS=1 LOCK_ENTRIES=4 MISS_ENTRIES=1 WRITEBACK_ENTRIES=1 FAULT=3
bad_messages_youngest_waiter_first.expect := READ_LOCK granted out of arrival order
bad_messages_parked_lock_merges := $(messages_small) FAULT=4
bad_messages_parked_lock_merges.expect := READ_LOCK granted out of arrival order
bad_pipeline_refusal_keeps_grant := $(pipeline_small) FAULT=1
bad_pipeline_refusal_keeps_grant.expect := lock table and stages agree
bad_pipeline_no_tag_bypass := $(pipeline_small) FAULT=2
bad_pipeline_no_tag_bypass.expect := read slot on a line that does not hold the handle
bad_pipeline_no_release_bypass := $(pipeline_small) FAULT=3
bad_pipeline_no_release_bypass.expect := every request is answered
bad_pipeline_write_beats_to_sram := ctx_pipeline.m STAGES=1 HANDLES=2 WAYS=2 LOCK_ENTRIES=2 VALUES=1 FAULT=4
bad_pipeline_write_beats_to_sram.expect := two accesses to one data SRAM in one cycle
bad_pipeline_room_not_counted := $(pipeline_small) FAULT=5
bad_pipeline_room_not_counted.expect := response room is never overbooked

BAD := bad_messages_refusal_keeps_grant bad_messages_fetch_ignores_writeback \
	bad_messages_youngest_waiter_first bad_messages_parked_lock_merges \
	bad_pipeline_refusal_keeps_grant bad_pipeline_no_tag_bypass bad_pipeline_no_release_bypass \
	bad_pipeline_write_beats_to_sram bad_pipeline_room_not_counted

# COUNTEREXAMPLES
# Each run restores one protocol rule as it was first specified and must fail with the given
# message. They are the traces in Protocol models, section Counterexamples.
counter_release_before_context := $(messages_small) RETURNED_CHECK=false
counter_release_before_context.expect := READ_LOCK granted out of arrival order
counter_miss_done_before_fill := $(messages_small) FILLED_MESSAGE=false
counter_miss_done_before_fill.expect := fill for a miss entry the bank has freed
counter_late_merge := $(messages_small) WAYS=2 FILLED_MESSAGE=false DONE_AFTER_FILL=true LATE_DEPTH=4
counter_late_merge.expect := pinned lines have a holder
counter_error_records_full := $(messages_small) ERROR_HOLD=false
counter_error_records_full.expect := cached contexts are current

COUNTEREXAMPLES := counter_release_before_context counter_miss_done_before_fill counter_late_merge \
	counter_error_records_full

.NOTPARALLEL:
.SECONDARY:
.PHONY: all bad counterexamples clean FORCE

all: $(addprefix pass-,$(RUNS))

bad: $(addprefix fail-,$(BAD))

counterexamples: $(addprefix fail-,$(COUNTEREXAMPLES))

# MODEL SOURCES WITH THE RUN'S CONSTANTS
# A constant that is not found stops the run, so a misspelt size never passes silently.
$(BUILD)/%.m: FORCE
	@mkdir -p $(BUILD)
	@set -- $($*); \
	if [ $$# -eq 0 ]; then echo "$*: no such run"; exit 1; fi; \
	cp $$1 $@.new; \
	shift; \
	for setting in "$$@"; do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i -E "s/^(  $$name: )[^;]*;/\1$$value;/" $@.new; \
	  grep -q "^  $$name: $$value;" $@.new || { echo "$*: no constant $$name"; rm -f $@.new; exit 1; }; \
	done; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# VERIFIERS
$(BUILD)/%.verifier: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --colour off --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread

# RUNS THAT MUST PASS
pass-%: $(BUILD)/%.verifier
	@echo "$*: running"
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAILED, time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "^	 " $(BUILD)/$*.log | tail -60; \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "$*: passed,$$(grep ' states, ' $(BUILD)/$*.log)"

# RUNS THAT MUST FAIL WITH THEIR MESSAGE
# One thread, so that the first error found, and its message, is the same on every run.
fail-%: THREADS = 1
fail-%: $(BUILD)/%.verifier
	@echo "$*: running"
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAILED, time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF "$($*.expect)" $(BUILD)/$*.log; then \
	  grep -v "^	 " $(BUILD)/$*.log | tail -20; \
	  echo "$*: FAILED, expected an error with \"$($*.expect)\""; \
	  exit 1; \
	fi; \
	echo "$*: failed as expected,$$(grep -A2 'error trace for the error' $(BUILD)/$*.log | tail -1)"

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.verifier $(BUILD)/*.log
