# ============================================================================
# Makefile : Murphi model checks of Chiredzi-TOU
# ============================================================================

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT   := 300

# The pipeline model stops after a bounded run, so only its liveness
# property judges deadlock. Its shape 1 holds the parking space.
protocol_OPTIONS := --deadlock-detection stuck
pipeline_OPTIONS := --deadlock-detection off

# ----------------------------------------------------------------------------
# Seeded faults and the error that each must end in
# ----------------------------------------------------------------------------

# Pipeline faults 2 and 3 each leave a cover for the other, so their runs
# pass and are not listed here. Fault 6 passes as well, because neither
# shape is large enough for the overflow reserve to decide an outcome.
# Fault 5 runs in shape 1.
protocol_FAULTS      := 1 2 3 4 5 6
pipeline_FAULTS      := 1 4
pipeline_park_FAULTS := 5

expect_protocol_fault1 := snoop data is stale
expect_protocol_fault2 := row takes its line before an older tile is finished with it
expect_protocol_fault3 := array holds a stale row at final
expect_protocol_fault4 := row takes its line before an older tile is finished with it
expect_protocol_fault5 := line held by a live row of a younger tile
expect_protocol_fault6 := row takes its line before an older tile is finished with it
expect_pipeline_fault1 := snoop misses a tracked line
expect_pipeline_fault4 := entry overwritten while live
expect_pipeline_park_fault5 := row waits for a younger tile

FAULT_RUNS := $(addprefix fault-protocol_fault,$(protocol_FAULTS)) \
              $(addprefix fault-pipeline_fault,$(pipeline_FAULTS)) \
              $(addprefix fault-pipeline_park_fault,$(pipeline_park_FAULTS))

options = $(if $(findstring pipeline,$(1)),$(pipeline_OPTIONS),$(protocol_OPTIONS))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all protocol pipeline pipeline_park faults clean $(FAULT_RUNS)
.SECONDARY:

all: protocol pipeline pipeline_park faults

protocol pipeline pipeline_park: %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* --colour off > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -a -A 3 "^Status" $(BUILD)/$*.log; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log

faults: $(FAULT_RUNS)

$(FAULT_RUNS): fault-%: $(BUILD)/%
	! timeout $(LIMIT) $(BUILD)/$* --colour off > $(BUILD)/$*.log 2>&1
	grep -a -m 1 "$(expect_$*)" $(BUILD)/$*.log

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/protocol_fault%.m: protocol.m | $(BUILD)
	sed 's/^  FAULT      : 0;/  FAULT      : $*;/' $< > $@

$(BUILD)/pipeline_fault%.m: pipeline.m | $(BUILD)
	sed 's/^  FAULT      : 0;/  FAULT      : $*;/' $< > $@

$(BUILD)/pipeline_park.m: pipeline.m | $(BUILD)
	sed 's/^  SHAPE      : 0;/  SHAPE      : 1;/' $< > $@

$(BUILD)/pipeline_park_fault%.m: $(BUILD)/pipeline_park.m
	sed 's/^  FAULT      : 0;/  FAULT      : $*;/' $< > $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off $(call options,$*) --output $@ $<

$(BUILD)/pipeline_park.c: $(BUILD)/pipeline_park.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off $(pipeline_OPTIONS) --output $@ $<

# One thread keeps the search order, and so the error found, the same.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads 1 --pack-state off $(call options,$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread
