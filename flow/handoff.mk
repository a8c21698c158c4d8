# ============================================================================
# handoff.mk : Hand-off views, port budgets and manifest
# ============================================================================

# Included by the top Makefile. The views are taken from each level's final
# database as it stands. Nothing is rebuilt here, and a missing input or
# one out of date against its database fails the target.

BUILD          ?= build
OPENROAD       ?= openroad
THREADS        ?= 8
HANDOFF        := $(BUILD)/handoff
VIEW_LEVELS    := tou_bank tou_rowbuf tou_top
BUDGET_MODES   := func shift
BUDGET_CORNERS := SS FF

.PHONY: handoff handoff-check handoff-sensor handoff-budgets $(addprefix handoff-,$(VIEW_LEVELS))

handoff: $(addprefix handoff-,$(VIEW_LEVELS)) handoff-sensor handoff-budgets
	@BUILD=$(BUILD) flow/scripts/manifest.sh write $(HANDOFF)

# Compares the views with the manifest that the last hand-off wrote, for
# example before and after a flat run that reads them
handoff-check:
	@flow/scripts/manifest.sh check $(HANDOFF)

# ----------------------------------------------------------------------------
# Level views
# ----------------------------------------------------------------------------

# Written from the final database, and newer than it
HANDOFF_LIBS   = $(foreach corner,ss tt ff,$(BUILD)/$*/views/$*_$(corner).lib)
HANDOFF_AFTER  = $(BUILD)/$*/6_final.gds $(HANDOFF_LIBS)

# The top's layout holds the partitions as they were when it was built
HANDOFF_BEFORE_tou_top = $(foreach level,tou_bank tou_rowbuf,$(BUILD)/$(level)/6_final.gds \
                           $(foreach corner,ss tt ff,$(BUILD)/$(level)/views/$(level)_$(corner).lib))

# A session of handoff.tcl: level, mode
define handoff_session
	@echo "$(1): handoff $(2)"
	@env LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) MODE=$(2) CORNERS="SS FF" HANDOFF_DIR=$(HANDOFF)/$(1) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/scripts/handoff.tcl \
	  > $(BUILD)/$(1)/logs/handoff_$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/handoff_$(2).log; exit 1; }
endef

$(addprefix handoff-,$(VIEW_LEVELS)): handoff-%:
	@for file in $(BUILD)/$*/6_final.odb $(BUILD)/$*/views/$*.lef $(HANDOFF_AFTER) $(HANDOFF_BEFORE_$*); do \
	   test -f $$file || { echo "handoff $*: no $$file"; exit 1; }; \
	 done
	@for file in $(HANDOFF_AFTER); do \
	   test $$file -nt $(BUILD)/$*/6_final.odb || { echo "handoff $*: $$file is older than 6_final.odb"; exit 1; }; \
	 done
	@for file in $(HANDOFF_BEFORE_$*); do \
	   test $$file -nt $(BUILD)/$*/6_final.odb && { echo "handoff $*: $$file is newer than 6_final.odb"; exit 1; }; true; \
	 done
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$* $(BUILD)/$*/logs
	cp $(BUILD)/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(BUILD)/$*/views/$*.lef $(HANDOFF_LIBS) $(HANDOFF)/$*/
	$(call handoff_session,$*,func)
	$(call handoff_session,$*,shift)

# The sensor's views are the project's own, written from the analog team's
# figures, and the top's netlist instantiates them
handoff-sensor: views/tou_sensor.lef $(foreach corner,ss tt ff,views/tou_sensor_$(corner).lib)
	rm -rf $(HANDOFF)/tou_sensor
	mkdir -p $(HANDOFF)/tou_sensor
	cp $^ $(HANDOFF)/tou_sensor/

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's timing at every partition pin, on its hand-off netlist and
# parasitics, one mode and corner a session. The budgets of each mode are
# then written from both corners.
handoff-budgets: handoff-tou_top handoff-tou_bank handoff-tou_rowbuf
	@mkdir -p $(BUILD)/tou_top/logs
	@for mode in $(BUDGET_MODES); do \
	   for corner in $(BUDGET_CORNERS); do \
	     echo "tou_top: pin times $$mode $$corner"; \
	     env MODE=$$mode CORNER=$$corner BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF) \
	       sta -no_init -no_splash -exit -threads $(THREADS) flow/scripts/pin_times.tcl \
	       > $(BUILD)/tou_top/logs/pin_times_$${mode}_$$corner.log 2>&1 \
	       || { tail -n 20 $(BUILD)/tou_top/logs/pin_times_$${mode}_$$corner.log; exit 1; }; \
	     grep '^pin_times' $(BUILD)/tou_top/logs/pin_times_$${mode}_$$corner.log; \
	   done; \
	   env MODE=$$mode BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF) tclsh flow/scripts/budgets.tcl || exit 1; \
	 done
