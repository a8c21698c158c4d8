# ============================================================================
# physical.mk : Floorplan, grid, placement and partition views
# ============================================================================

# Included by the top Makefile. Every stage runs from the project root and
# reads the database that the stage before it saved.

THREADS    ?= 8
BUILD      ?= build

# Thread count of each level's layout stages, pinned, since the detailed
# router's result depends on it. The partitions are built side by side on
# the 15 cores. The row buffer's global routing repair takes over an hour
# longer than the bank's, so its router starts when the bank's ends and
# takes the larger share (10), beside the bank's ECO stage (9).
THREADS_tou_bank   ?= 9
THREADS_tou_rowbuf ?= 10
THREADS_tou_top    ?= 12
OPENROAD   ?= openroad
PARTITIONS := tou_bank tou_rowbuf
LEVELS     := $(PARTITIONS) tou_top

# Every stage database is kept, so a later stage can start from it
.SECONDARY:

# A stage: script, level, stage name, extra environment
define run_stage
	@mkdir -p $(BUILD)/$(2)/logs
	@echo "$(2): $(3)"
	@env LEVEL=$(2) BUILD=$(BUILD) THREADS=$(THREADS_$(2)) QT_QPA_PLATFORM=offscreen $(4) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS_$(2)) flow/scripts/$(1) \
	  > $(BUILD)/$(2)/logs/$(3).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(2)/logs/$(3).log; exit 1; }
	@cp -p $(BUILD)/$(2)/$(3).key $(BUILD)/$(2)/$(3).key.built
endef

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage is redone when its key or the database before it is newer than
# its result. The key holds the checksums of the files that the stage reads
# besides that database, the environment that make gives it, the overrides
# that its scripts take from the environment and the OpenROAD version. Keys
# are written as make reads this file, and only when their content changes,
# so a fresh checkout leaves a restored build folder as it is.
STAGES := 2_floorplan 3_pdn 4_gpl 4_place 5_cts 5_grt 5_route 5_eco 6_final 6_gds views_ss views_tt views_ff \
          views_route_ss views_route_tt views_route_ff

STAGE_SCRIPTS := setup.tcl settings.tcl checks.tcl

SCRIPTS_2_floorplan := $(STAGE_SCRIPTS) floorplan.tcl scan.tcl geometry.tcl
SCRIPTS_3_pdn       := $(STAGE_SCRIPTS) pdn.tcl
SCRIPTS_4_gpl       := $(STAGE_SCRIPTS) global_place.tcl scan.tcl geometry.tcl
SCRIPTS_4_place     := $(STAGE_SCRIPTS) place.tcl
SCRIPTS_5_cts       := $(STAGE_SCRIPTS) cts.tcl repair.tcl clock_repair.tcl
SCRIPTS_5_grt       := $(STAGE_SCRIPTS) global_route.tcl repair.tcl
SCRIPTS_5_route     := $(STAGE_SCRIPTS) detail_route.tcl guides.tcl
SCRIPTS_5_eco       := $(STAGE_SCRIPTS) eco.tcl repair.tcl clock_repair.tcl guides.tcl
SCRIPTS_6_final     := $(STAGE_SCRIPTS) final.tcl repair.tcl
SCRIPTS_6_gds       := gds.sh
SCRIPTS_views_ss    := $(STAGE_SCRIPTS) views.tcl
SCRIPTS_views_tt    := $(STAGE_SCRIPTS) views.tcl
SCRIPTS_views_ff    := $(STAGE_SCRIPTS) views.tcl
SCRIPTS_views_route_ss := $(STAGE_SCRIPTS) views.tcl
SCRIPTS_views_route_tt := $(STAGE_SCRIPTS) views.tcl
SCRIPTS_views_route_ff := $(STAGE_SCRIPTS) views.tcl

# Committed inputs by level. The functional constraints source a file that
# they share with the shift mode.
INPUTS_tou_bank_2_floorplan   := constraints/tou_bank_func.sdc constraints/tou_partition_common.sdc
INPUTS_tou_rowbuf_2_floorplan := constraints/tou_rowbuf_func.sdc constraints/tou_partition_common.sdc
INPUTS_tou_top_2_floorplan    := constraints/tou_top_func.sdc constraints/tou_top_common.sdc \
                                 views/tou_sensor.lef views/tou_sensor_ss.lib views/tou_sensor_tt.lib \
                                 views/tou_sensor_ff.lib
INPUTS_tou_top_3_pdn          := flow/scripts/pdn_top.tcl
INPUTS_tou_top_6_gds          := views/tou_sensor.lef
INPUTS_tou_rowbuf_5_eco       := flow/scripts/eco_tou_rowbuf.tcl

# Environment by stage. The router's result depends on its thread count,
# which the keys of the stages that route hold.
ENV_5_cts   := CORNERS="SS FF"
ENV_5_grt   := CORNERS="SS FF"
ENV_5_eco   := CORNERS="SS FF"
ROUTING_STAGES := 5_route 5_eco

# The views of a routed partition, written before its ECO stage, and the
# top's stages that read them instead of the final views
ENV_views_route_ss := VIEW_SOURCE=5_route PARTITION_VIEWS=views_route
ENV_views_route_tt := VIEW_SOURCE=5_route PARTITION_VIEWS=views_route
ENV_views_route_ff := VIEW_SOURCE=5_route PARTITION_VIEWS=views_route
TOP_ROUTE_VIEW_STAGES := 2_floorplan 3_pdn 4_gpl 4_place 5_cts 5_grt 5_route
$(foreach stage,$(TOP_ROUTE_VIEW_STAGES),$(eval ENV_tou_top_$(stage) := PARTITION_VIEWS=views_route))

# Top global routing by resistance, critical nets first, three repair
# rounds, as the row buffer's settings. In run F8 the repair's long-wire
# buffers from the bank queues of u_request to the l2_req_addr port flops
# were routed on M2 and M3 alone (76 um at 658 ps), and one round took setup
# from -23.9 to -480.4 ps with slews up to 1,464 ps. It is given here, in
# the top's own stage key, since every stage of every level reads
# settings.tcl.
ENV_tou_top_5_grt += GRT_ARGS="-critical_nets_percentage 10 -resistance_aware" GRT_REPAIR_ROUNDS=3

# The row buffer routes globally without repair, which its ECO stage does
# on the routed database. In run F11 the incremental global routing after
# the first repair round (824 slew buffers in 347 nets) was still in maze
# routing after 1 h 45 min, with the stage at 2 h 40 min; in run F10 it
# also ran on for hours. Its routing before repair took 25 minutes, with
# no overflow left and setup at -18.9 ps.
ENV_tou_rowbuf_5_grt := GRT_REPAIR=0

# The row buffer's ECO rounds route globally without the non-default rules
# of the nets whose global routes they do not keep (eco.tcl). With the
# rules, the global routing of round 1 dropped them one net at a time and
# restarted its 20 overflow iterations after each (GRT-0273), about
# 2.5 minutes a net, with 116 nets that have one.
ENV_tou_rowbuf_5_eco := ECO_GRT_KEEP_NDR=0

# Variables that make or the machine set for every stage are not overrides
MAKE_ENV := LEVEL BUILD THREADS CORNER CORNERS FLOW_HOME PARTITION_VIEWS VIEW_SOURCE ECO_ROUND

OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

scripts = $(addprefix flow/scripts/,$(SCRIPTS_$(1)))

STAGE_FILES := $(foreach stage,$(STAGES),$(call scripts,$(stage)))
STAGE_SUMS  := $(call checksums,$(STAGE_FILES) $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(INPUTS_$(level)_$(stage)))))
ENV_READS   := $(shell grep -Ho 'env([A-Z_]*)' $(sort $(STAGE_FILES)))

# Environment variables that a stage's scripts read
overrides = $(filter-out $(MAKE_ENV),$(sort $(foreach read,$(filter $(addsuffix :%,$(call scripts,$(1))),$(ENV_READS)), \
  $(patsubst env(%),%,$(lastword $(subst :, ,$(read)))))))

# Key of a stage: level, stage
define stage_key
$(call checksum_lines,$(STAGE_SUMS),$(call scripts,$(2)) $(INPUTS_$(1)_$(2)))
environment $(strip $(ENV_$(2)) $(ENV_$(1)_$(2)) $(if $(filter $(2),$(ROUTING_STAGES)),THREADS=$(THREADS_$(1))))
openroad $(OPENROAD_VERSION)$(foreach name,$(call overrides,$(2)),$(newline)$(name)=$($(name)))
endef

# Without OpenROAD no stage can run, and its keys are left as they are
ifneq ($(OPENROAD_VERSION),)
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(call refresh,$(BUILD)/$(level)/$(stage).key,$(call stage_key,$(level),$(stage)))))
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.key
	$(call run_stage,floorplan.tcl,$*,2_floorplan,$(ENV_$*_2_floorplan))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.key
	$(call run_stage,pdn.tcl,$*,3_pdn,$(ENV_$*_3_pdn))

$(BUILD)/%/4_gpl.odb: $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_gpl.key
	$(call run_stage,global_place.tcl,$*,4_gpl,$(ENV_$*_4_gpl))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_gpl.odb $(BUILD)/%/4_place.key
	$(call run_stage,place.tcl,$*,4_place,$(ENV_$*_4_place))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_place.odb $(BUILD)/%/5_cts.key
	$(call run_stage,cts.tcl,$*,5_cts,$(ENV_5_cts) $(ENV_$*_5_cts))

$(BUILD)/%/5_grt.odb: $(BUILD)/%/5_cts.odb $(BUILD)/%/5_grt.key
	$(call run_stage,global_route.tcl,$*,5_grt,$(ENV_5_grt) $(ENV_$*_5_grt))

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_grt.odb $(BUILD)/%/5_route.key
	$(call run_stage,detail_route.tcl,$*,5_route,$(ENV_$*_5_route))

# Each ECO round runs in a session of its own (flow/scripts/eco.tcl): a
# round that leaves 5_eco.next asks for the next, logged in
# logs/5_eco_roundN.log.
$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_route.odb $(BUILD)/%/5_eco.key
	@rm -f $(BUILD)/$*/5_eco.next
	$(call run_stage,eco.tcl,$*,5_eco,$(ENV_5_eco) $(ENV_$*_5_eco))
	@while test -f $(BUILD)/$*/5_eco.next; do \
	  round=$$(cat $(BUILD)/$*/5_eco.next); rm -f $(BUILD)/$*/5_eco.next; \
	  echo "$*: 5_eco round $$round"; \
	  env LEVEL=$* BUILD=$(BUILD) THREADS=$(THREADS_$*) QT_QPA_PLATFORM=offscreen $(ENV_5_eco) $(ENV_$*_5_eco) ECO_ROUND=$$round \
	    $(OPENROAD) -no_init -exit -threads $(THREADS_$*) flow/scripts/eco.tcl \
	    > $(BUILD)/$*/logs/5_eco_round$$round.log 2>&1 \
	    || { tail -n 40 $(BUILD)/$*/logs/5_eco_round$$round.log; rm -f $(BUILD)/$*/5_eco.odb; exit 1; }; \
	done
	@test -f $@ || { echo "$*: 5_eco ended without $@"; exit 1; }

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v &: $(BUILD)/%/5_eco.odb $(BUILD)/%/6_final.key
	$(call run_stage,final.tcl,$*,6_final)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $(BUILD)/%/6_gds.key
	@echo "$*: 6_gds"
	@BUILD=$(BUILD) flow/scripts/gds.sh $* > $(BUILD)/$*/logs/6_gds.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*/logs/6_gds.log; exit 1; }
	@cp -p $(BUILD)/$*/6_gds.key $(BUILD)/$*/6_gds.key.built

# The top's floorplan reads the partitions' abstracts and its timing stages
# their timing views, which keep their dates while their content stays the
# same. Its stages up to detailed routing read the routed partitions' views,
# and its ECO stage the final ones.
$(BUILD)/tou_top/2_floorplan.odb: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views_route/$(p).lef)

$(BUILD)/tou_top/5_cts.odb: \
  $(foreach p,$(PARTITIONS),$(foreach c,ss tt ff,$(BUILD)/$(p)/views_route/$(p)_$(c).lib))

# The top's detailed router (28 GB in run F6) does not fit beside both
# partitions' ECO routers (15 to 17 GB each) in 48 GB of memory alone: in
# run F6 the bank's ECO stage was killed for memory. On a machine with less
# than 72 GB of memory and swap together it waits for them, without taking
# their dates as its own; with more it runs beside them. The figure is read
# from /proc/meminfo, and TOP_ROUTE_WAITS=1 or 0 on the command line
# decides it by hand.
MEMORY_AND_SWAP_KB := $(shell awk '/^(MemTotal|SwapTotal):/ {s += $$2} END {print s + 0}' /proc/meminfo 2>/dev/null)
TOP_ROUTE_WAITS ?= $(if $(shell test "$(MEMORY_AND_SWAP_KB)" -ge 75497472 2>/dev/null && echo big),0,1)
ifeq ($(TOP_ROUTE_WAITS),1)
$(BUILD)/tou_top/5_route.odb: | $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/5_eco.odb)
endif

$(BUILD)/tou_top/5_eco.odb: \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(foreach c,ss tt ff,$(BUILD)/$(p)/views/$(p)_$(c).lib))

$(BUILD)/tou_top/6_final.gds: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds)

# ----------------------------------------------------------------------------
# Partition views, one corner a session
# ----------------------------------------------------------------------------

# Final views (views/) come from the final database, route views
# (views_route/) from the routed one. The slow session also writes the
# abstract, which views.tcl replaces only when its content changes. A timing
# view that comes out the same is put back with its old date, so the top is
# redone only when a partition's views change, and each session leaves a
# stamp for make to go by. A session: level, stage name, corner in
# capitals, view path without its corner, source database.
define view_session
$(4).done: $(BUILD)/$(1)/$(5).odb $(BUILD)/$(1)/$(2).key
	@mkdir -p $(dir $(4))
	@test ! -f $(4).lib || mv $(4).lib $(4).lib.old
	$$(call run_stage,views.tcl,$(1),$(2),CORNER=$(3) $(ENV_$(2)))
	@if cmp -s $(4).lib $(4).lib.old; then mv $(4).lib.old $(4).lib; touch $$@; \
	 else rm -f $(4).lib.old; touch -r $(4).lib $$@; fi
endef

# A view older than its stamp was kept as it was, and its rule does nothing.
# The command is marked to run even under make -n, so that make reads the
# view's date again instead of taking it as new. Note that make -n cannot
# tell whether a pending session will change a view, so it does not list
# the top's stages that would follow. Views of a level: level, folder,
# stage prefix, source database.
define partition_views
$(call view_session,$(1),$(3)ss,SS,$(BUILD)/$(1)/$(2)/$(1)_ss,$(4))
$(call view_session,$(1),$(3)tt,TT,$(BUILD)/$(1)/$(2)/$(1)_tt,$(4))
$(call view_session,$(1),$(3)ff,FF,$(BUILD)/$(1)/$(2)/$(1)_ff,$(4))

$(BUILD)/$(1)/$(2)/$(1).lef $(BUILD)/$(1)/$(2)/$(1)_ss.lib: $(BUILD)/$(1)/$(2)/$(1)_ss.done ; +@: $$@ is written by $(3)ss
$(BUILD)/$(1)/$(2)/$(1)_tt.lib: $(BUILD)/$(1)/$(2)/$(1)_tt.done ; +@: $$@ is written by $(3)tt
$(BUILD)/$(1)/$(2)/$(1)_ff.lib: $(BUILD)/$(1)/$(2)/$(1)_ff.done ; +@: $$@ is written by $(3)ff

$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1)_ss.lib $(BUILD)/$(1)/$(2)/$(1)_tt.lib $(BUILD)/$(1)/$(2)/$(1)_ff.lib
endef
$(foreach l,$(LEVELS),$(eval $(call partition_views,$(l),views,views_,6_final)))
$(foreach l,$(PARTITIONS),$(eval $(call partition_views,$(l),views_route,views_route_,5_route)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(foreach l,$(LEVELS),floorplan-$(l) pdn-$(l) gpl-$(l) place-$(l) cts-$(l) grt-$(l) route-$(l) eco-$(l) final-$(l) gds-$(l) check-floorplan-$(l)) \
        $(foreach l,$(LEVELS),views-$(l)) $(foreach l,$(PARTITIONS),views_route-$(l)) check-floorplan-case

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
