# ============================================================================
# physical.mk : Floorplan, grid, placement and partition views
# ============================================================================

# Included by the top Makefile. Every stage runs from the project root and
# reads the database that the stage before it saved.

THREADS    ?= 8
BUILD      ?= build
OPENROAD   ?= openroad
PARTITIONS := tou_bank tou_rowbuf
LEVELS     := $(PARTITIONS) tou_top

STAGE_SCRIPTS := flow/scripts/setup.tcl flow/scripts/settings.tcl flow/scripts/checks.tcl

# Every stage database is kept, so a later stage can start from it
.SECONDARY:

# A stage: script, level, log name, extra environment
define run_stage
	@mkdir -p $(BUILD)/$(2)/logs
	@echo "$(2): $(3)"
	@env LEVEL=$(2) BUILD=$(BUILD) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen $(4) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/scripts/$(1) \
	  > $(BUILD)/$(2)/logs/$(3).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(2)/logs/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/1_synth.sdc flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/scripts/geometry.tcl $(STAGE_SCRIPTS)
	$(call run_stage,floorplan.tcl,$*,2_floorplan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/scripts/pdn.tcl $(STAGE_SCRIPTS)
	$(call run_stage,pdn.tcl,$*,3_pdn)

$(BUILD)/%/4_gpl.odb: $(BUILD)/%/3_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan.tcl $(STAGE_SCRIPTS)
	$(call run_stage,global_place.tcl,$*,4_gpl)

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_gpl.odb flow/scripts/place.tcl $(STAGE_SCRIPTS)
	$(call run_stage,place.tcl,$*,4_place)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_place.odb flow/scripts/cts.tcl flow/scripts/repair.tcl $(STAGE_SCRIPTS)
	$(call run_stage,cts.tcl,$*,5_cts,CORNERS="SS FF")

$(BUILD)/%/5_grt.odb: $(BUILD)/%/5_cts.odb flow/scripts/global_route.tcl flow/scripts/repair.tcl $(STAGE_SCRIPTS)
	$(call run_stage,global_route.tcl,$*,5_grt,CORNERS="SS FF")

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_grt.odb flow/scripts/detail_route.tcl $(STAGE_SCRIPTS)
	$(call run_stage,detail_route.tcl,$*,5_route)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_route.odb flow/scripts/eco.tcl flow/scripts/repair.tcl $(STAGE_SCRIPTS)
	$(call run_stage,eco.tcl,$*,5_eco,CORNERS="SS FF")

# The ECO stage is kept out of the chain: its first run, on the routed bank,
# rerouted with over a million violations (run R3)
$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v &: $(BUILD)/%/5_route.odb flow/scripts/final.tcl flow/scripts/repair.tcl $(STAGE_SCRIPTS)
	$(call run_stage,final.tcl,$*,6_final)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/scripts/gds.sh
	@echo "$*: 6_gds"
	@BUILD=$(BUILD) flow/scripts/gds.sh $* > $(BUILD)/$*/logs/6_gds.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*/logs/6_gds.log; exit 1; }

# The top's floorplan reads the partitions' abstracts, which change only
# with their content. Its timing stages read their timing views.
$(BUILD)/tou_top/2_floorplan.odb: \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef) \
  views/tou_sensor.lef views/tou_sensor_ss.lib views/tou_sensor_tt.lib views/tou_sensor_ff.lib

$(BUILD)/tou_top/5_cts.odb: \
  $(foreach p,$(PARTITIONS),$(foreach c,ss tt ff,$(BUILD)/$(p)/views/$(p)_$(c).lib))

$(BUILD)/tou_top/6_final.gds: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds)

# ----------------------------------------------------------------------------
# Partition views, one corner a session
# ----------------------------------------------------------------------------

# Written from the final database. The slow session also writes the
# abstract, which keeps its date while its content stays the same.
define partition_views
$(BUILD)/$(1)/views/$(1)_ss.lib $(BUILD)/$(1)/views/$(1).lef &: $(BUILD)/$(1)/6_final.odb flow/scripts/views.tcl $(STAGE_SCRIPTS)
	$$(call run_stage,views.tcl,$(1),views_ss,CORNER=SS)

$(BUILD)/$(1)/views/$(1)_tt.lib: $(BUILD)/$(1)/6_final.odb flow/scripts/views.tcl $(STAGE_SCRIPTS)
	$$(call run_stage,views.tcl,$(1),views_tt,CORNER=TT)

$(BUILD)/$(1)/views/$(1)_ff.lib: $(BUILD)/$(1)/6_final.odb flow/scripts/views.tcl $(STAGE_SCRIPTS)
	$$(call run_stage,views.tcl,$(1),views_ff,CORNER=FF)

views-$(1): $(BUILD)/$(1)/views/$(1)_ss.lib $(BUILD)/$(1)/views/$(1)_tt.lib $(BUILD)/$(1)/views/$(1)_ff.lib
endef
$(foreach l,$(LEVELS),$(eval $(call partition_views,$(l))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(foreach l,$(LEVELS),floorplan-$(l) pdn-$(l) gpl-$(l) place-$(l) cts-$(l) grt-$(l) route-$(l) eco-$(l) final-$(l) gds-$(l) check-floorplan-$(l)) \
        $(foreach l,$(LEVELS),views-$(l)) check-floorplan-case

$(foreach l,$(LEVELS),floorplan-$(l)): floorplan-%: $(BUILD)/%/2_floorplan.odb
$(foreach l,$(LEVELS),pdn-$(l)): pdn-%: $(BUILD)/%/3_pdn.odb
$(foreach l,$(LEVELS),gpl-$(l)): gpl-%: $(BUILD)/%/4_gpl.odb
$(foreach l,$(LEVELS),place-$(l)): place-%: $(BUILD)/%/4_place.odb
$(foreach l,$(LEVELS),cts-$(l)): cts-%: $(BUILD)/%/5_cts.odb
$(foreach l,$(LEVELS),grt-$(l)): grt-%: $(BUILD)/%/5_grt.odb
$(foreach l,$(LEVELS),route-$(l)): route-%: $(BUILD)/%/5_route.odb
$(foreach l,$(LEVELS),eco-$(l)): eco-%: $(BUILD)/%/5_eco.odb
$(foreach l,$(LEVELS),final-$(l)): final-%: $(BUILD)/%/6_final.odb
$(foreach l,$(LEVELS),gds-$(l)): gds-%: $(BUILD)/%/6_final.gds

# Floorplan and scan targets: the partitions on their globally placed
# database, the top on its legal placement
define floorplan_check
check-floorplan-$(1): $(BUILD)/$(1)/$(2).odb scripts/check_floorplan.tcl flow/scripts/settings.tcl flow/scripts/geometry.tcl
	@mkdir -p $(BUILD)/$(1)/logs
	@env LEVEL=$(1) DESIGN=$(BUILD)/$(1)/$(2).odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/$(1)/logs/check_floorplan.log; exit $$$$status
endef
$(foreach p,$(PARTITIONS),$(eval $(call floorplan_check,$(p),4_gpl)))
$(eval $(call floorplan_check,tou_top,4_place))

# The deliberately bad bank floorplan must fail the check on the items
# that it breaks, not on a crash
check-floorplan-case: tests/cases/check_floorplan_bad_bank.def scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)
	@if env LEVEL=tou_bank DESIGN=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/check_floorplan_case.log; \
	  grep -q '^FAIL   macro orientation' $(BUILD)/check_floorplan_case.log \
	    && grep -q '^FAIL   pin sides' $(BUILD)/check_floorplan_case.log \
	    && grep -q '^check_floorplan tou_bank: 7 failed' $(BUILD)/check_floorplan_case.log; \
	fi
