# ============================================================================
# Makefile : Chiredzi-TOU synthesis, layout, checks and sign-off
# ============================================================================

THREADS  ?= 8
CI_JOBS  ?= 4
BUILD    ?= build
LEVELS   := tou_bank tou_rowbuf tou_top
PLATFORM := asap7

export THREADS

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth bench early ci signoff model cells FORCE

all: synth

# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------

# A key holds the checksums of a step's inputs and the settings it runs
# with. Keys are written while make reads the makefiles, and only when their
# content changes, so a key's date tells when its inputs last changed and a
# dry run sees the same dates as a real one. A step keeps a copy of its key
# (KEY.built) when it runs. A key that returns to that content gets the
# copy's date back, so a dry run with other settings, or an edit that is
# undone, rebuilds nothing.

empty :=
space := $(empty) $(empty)
define newline


endef

# Equal texts
same = $(and $(findstring $(1),$(2)),$(findstring $(2),$(1)))

# Write a file unless it holds this content: file, content
refresh = $(if $(call same,$(2),$(file <$(1))),, \
  $(if $(call same,$(2),$(file <$(1).built)), \
    $(shell cp -p $(1).built $(1)), \
    $(shell mkdir -p $(dir $(1)))$(file >$(1),$(2))))

# Checksums of the files that keys cover, as hash=path words, and the lines
# that sha256sum prints for some of them: table, files
checksums = $(if $(filter-out $(wildcard $(1)),$(1)),$(error missing $(filter-out $(wildcard $(1)),$(1))), \
  $(shell sha256sum $(sort $(1)) | tr -s ' ' =))
checksum_lines = $(subst =,  ,$(subst $(space),$(newline),$(foreach path,$(2),$(filter %=$(path),$(1)))))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SHARED_RTL := rtl/tou_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
BANK_RTL   := $(sort $(wildcard rtl/bank/*.sv))
ROWBUF_RTL := $(sort $(wildcard rtl/rowbuf/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

tou_bank_SOURCES   := $(SHARED_RTL) $(BANK_RTL)
tou_rowbuf_SOURCES := $(SHARED_RTL) $(ROWBUF_RTL)
tou_top_SOURCES    := $(SHARED_RTL) $(BANK_RTL) $(ROWBUF_RTL) $(TOP_RTL) \
                      flow/orfs/tou_top/blackbox_params.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, which leaves DFFHQN* for the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs_results = $(abspath $(BUILD)/$(1)/orfs)/results/$(PLATFORM)/$(1)/base
orfs_reports = $(abspath $(BUILD)/$(1)/orfs)/reports/$(PLATFORM)/$(1)/base

# The key changes only when a source, the flow settings or the tool
# version change, so touching a file rebuilds nothing. The stages after
# synthesis read the functional constraints from 1_synth.sdc, and the
# floorplan's key holds their checksum.
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
SYNTH_SUMS    := $(call checksums,$(foreach level,$(LEVELS),$($(level)_SOURCES) flow/orfs/$(level)/config.mk) \
                   flow/orfs/common.mk)

define synth_key
$(call checksum_lines,$(SYNTH_SUMS),$($(1)_SOURCES) flow/orfs/common.mk flow/orfs/$(1)/config.mk)
$(DONT_USE_CELLS)
$(YOSYS_VERSION)
endef

ifneq ($(YOSYS_VERSION),)
$(foreach level,$(LEVELS),$(call refresh,$(BUILD)/$(level)/synth.key,$(call synth_key,$(level))))
endif

$(foreach level,$(LEVELS),$(call refresh,$(BUILD)/$(level)/1_synth.sdc,$(file <constraints/$(level)_func.sdc)))

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.key
	rm -rf $(BUILD)/$*/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/orfs/$*/config.mk \
	  WORK_HOME=$(abspath $(BUILD)/$*/orfs) \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  $(call orfs_results,$*)/1_2_yosys.v
	cp $(call orfs_reports,$*)/synth_stat.txt $(BUILD)/$*/synth_stat.txt
	cp $(call orfs_results,$*)/1_2_yosys.v $@
	cp -p $< $<.built

synth: $(addprefix synth-,$(LEVELS))

synth-%: $(BUILD)/%/1_synth.v $(BUILD)/%/1_synth.sdc
	@true

# Cell counts at synthesis: every cell, then without buffers and ties, and
# the SLVT share of the standard cells
cells:
	@printf '%-12s %8s %8s %8s %8s %6s\n' level cells macros no_buf no_tie slvt_%
	@for level in $(LEVELS); do \
	  test -f $(BUILD)/$$level/synth_stat.txt || { echo "$$level not synthesized"; continue; }; \
	  awk -v level=$$level ' \
	    $$NF == "cells" { total = $$1 } \
	    $$NF ~ /_ASAP7_75t_/ { standard += $$1; \
	      if ($$NF ~ /^BUF/) buffers += $$1; \
	      if ($$NF ~ /^TIE/) ties += $$1; \
	      if ($$NF ~ /_SL$$/) slvt += $$1 } \
	    END { printf "%-12s %8d %8d %8d %8d %6.1f\n", level, total, total - standard, \
	      total - buffers, total - buffers - ties, standard ? 100 * slvt / standard : 0 }' \
	    $(BUILD)/$$level/synth_stat.txt; \
	done

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

# Stage rules and the targets floorplan-, pdn-, gpl-, place- and
# check-floorplan- for each level
include flow/physical.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench: $(addprefix bench-,$(LEVELS))

# The top's bench covers every partition where it stands, so its mutants
# are drawn over all modules
BENCH_CHECKS_tou_bank   := lock,design,bench
BENCH_CHECKS_tou_rowbuf := lock,design,bench
BENCH_CHECKS_tou_top    := lock,design,bench,coverage,mutants

bench-%: FORCE
	signoff run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS_$*) --out $(BUILD)/signoff/$*.bench

# The bank is judged on its global placement, the other levels on their
# netlists
EARLY_INPUT_tou_bank   := $(BUILD)/tou_bank/4_gpl.odb
EARLY_INPUT_tou_rowbuf := $(BUILD)/tou_rowbuf/1_synth.v
EARLY_INPUT_tou_top    := $(BUILD)/tou_top/1_synth.v

early: $(addprefix early-,$(LEVELS))

.SECONDEXPANSION:
early-%: $$(EARLY_INPUT_$$*) FORCE
	signoff run signoff/$*.toml --early $<

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := bench-tou_bank bench-tou_rowbuf bench-tou_top \
            synth-tou_bank synth-tou_rowbuf synth-tou_top \
            gpl-tou_bank check-floorplan-tou_bank check-floorplan-case \
            early-tou_bank early-tou_rowbuf early-tou_top \
            check-xprop check-generations check-probes own-check-cases

# Steps that read another step's result
NEEDS_gpl-tou_bank             := synth-tou_bank
NEEDS_check-floorplan-tou_bank := gpl-tou_bank
NEEDS_early-tou_bank           := gpl-tou_bank
NEEDS_early-tou_rowbuf         := synth-tou_rowbuf
NEEDS_early-tou_top            := synth-tou_top

$(foreach step,$(CI_STEPS),$(eval ci-$(step): | $(addprefix ci-,$(NEEDS_$(step)))))

# Every step runs even after another has failed, so one CI run shows all
# of them. A step whose input failed fails at once instead of building it
# again.
ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@-$(MAKE) --no-print-directory -j$(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=$$(ls $(BUILD)/ci | grep -c '\.pass$$'); \
	 failed=$$(( $(words $(CI_STEPS)) - passed )); \
	 echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary; \
	 test $$failed -eq 0

ci-%:
	@for need in $(NEEDS_$*); do \
	   test -f $(BUILD)/ci/$$need.pass || { echo "FAIL  $* (needs $$need)"; exit 0; }; \
	 done; \
	 echo "start $*"; \
	 if $(MAKE) --no-print-directory $* > $(BUILD)/ci/$*.log 2>&1; then \
	   touch $(BUILD)/ci/$*.pass; echo "PASS  $*"; \
	 else \
	   echo "FAIL  $* (last lines of $(BUILD)/ci/$*.log)"; tail -n 25 $(BUILD)/ci/$*.log; \
	 fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Project checks of what the command does not measure: four-state
# simulation, SLVT share, floorplan, IR split, scan shift and flat timing
include flow/checks.mk
include flow/handoff_checks.mk

# Every level runs whole, in one make run with SIGNOFF_JOBS jobs: the
# partitions side by side, each on its own pinned thread count
# (THREADS_LEVEL in flow/physical.mk), and the top's layout as soon as the
# routed partitions' views are written, beside their ECO stages. A
# partition's sign-off run starts when its final layout exists, beside the
# top's layout; the top's waits for both, since its levels check reads their
# verdicts. Each run writes its exit status to build/signoff/LEVEL.status,
# so that make goes on after a failed verdict. Scan shift runs beside the
# top's sign-off; flat timing and the own checks read the sign-off outputs
# and run after it. Each part runs even after another has failed.
SIGNOFF_JOBS := 4

# Flags for each level's signoff run: SIGNOFF_FLAGS=--record renews
# runs/signoff.csv with the run's figures, after a change that moves them
SIGNOFF_FLAGS ?=

signoff:
	@failed=0; \
	 $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(BUILD)/signoff/tou_top.status scan-shift \
	   || { echo "signoff: a layout stage or scan shift failed"; failed=$$((failed + 1)); }; \
	 for level in $(LEVELS); do \
	   test "$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null)" = 0 \
	     || { echo "signoff: $$level is not signed off"; failed=$$((failed + 1)); }; \
	 done; \
	 for part in flat-timing own-checks; do \
	   $(MAKE) --no-print-directory $$part || failed=$$((failed + 1)); \
	 done; \
	 echo "signoff: $$failed parts failed"; \
	 test $$failed -eq 0

$(BUILD)/signoff/%.status: $(BUILD)/%/6_final.gds FORCE
	@mkdir -p $(dir $@)
	@rm -f $@
	signoff run signoff/$*.toml -j $(THREADS_$*) $(SIGNOFF_FLAGS); echo $$? > $@

$(BUILD)/signoff/tou_top.status: $(BUILD)/signoff/tou_bank.status $(BUILD)/signoff/tou_rowbuf.status \
  $(BUILD)/tou_bank/6_final.gds $(BUILD)/tou_rowbuf/6_final.gds

# One level's sign-off run alone
signoff-tou_top: $(BUILD)/tou_bank/6_final.gds $(BUILD)/tou_rowbuf/6_final.gds

signoff-%: $(BUILD)/%/6_final.gds FORCE
	signoff run signoff/$*.toml -j $(THREADS_$*)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk
