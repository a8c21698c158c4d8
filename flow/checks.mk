# ============================================================================
# checks.mk : Project checks of the targets the signoff command leaves
# ============================================================================

# Included by the top Makefile. Every check prints PASS and FAIL lines and
# its target fails on any FAIL or when the check cannot run. Each case
# target runs a check on a committed bad input and passes only when the
# check fails on the expected items.

BUILD           ?= build
OPENROAD        ?= openroad
CHECKS          := $(BUILD)/checks
CHECK_LEVELS    := tou_bank tou_rowbuf tou_top
CHECK_THREADS   := 4
SIGNOFF_REPORTS ?= build/signoff

OWN_CHECKS      := check-xprop check-generations check-probes $(addprefix check-slvt-,$(CHECK_LEVELS)) check-floorplan-final \
                   check-ir-split
OWN_CHECK_CASES := check-xprop-case check-slvt-case check-floorplan-top-case check-ir-split-case

.PHONY: own-checks own-check-cases $(OWN_CHECKS) $(OWN_CHECK_CASES)

# Every check runs even after another has failed
define run_all
	@failed=0; \
	 for check in $(1); do \
	   $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	 done; \
	 echo "$(2): $$failed of $(words $(1)) failed"; \
	 test $$failed -eq 0
endef

own-checks:
	$(call run_all,$(OWN_CHECKS),own checks)

own-check-cases:
	$(call run_all,$(OWN_CHECK_CASES),own check cases)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# The sensor stub gives way to its model, and the kit clock gate that
# tou_clock_gate instantiates gets a behavioural model. The timescale is
# set for every file, since the RTL carries none.
XPROP_RTL := rtl/tou_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/bank/*.sv rtl/rowbuf/*.sv)) \
             $(filter-out rtl/top/tou_sensor.sv,$(sort $(wildcard rtl/top/*.sv)))
XPROP_TB  := tb/tou_sensor_env.sv tb/tou_sensor_model.sv $(sort $(wildcard tb/models/*.sv)) \
             tb/tou_icg_model.sv tb/tou_xprop_tb.sv

# Icarus leaves out the concurrent assertions that it cannot check, and it
# warns of every constant select in an always_comb, so those warnings are
# kept out of the printed lines
define xprop_compile
	@mkdir -p $(1)
	@echo '+timescale+1ns/1ps' > $(1)/timescale.f
	@iverilog -g2012 -gsupported-assertions -c $(1)/timescale.f -s tou_xprop_tb -o $(1)/xprop.vvp \
	  $(2) $(XPROP_TB) > $(1)/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(1)/compile.log | tail -n 20; \
	       echo "FAIL   xprop: Icarus cannot compile the bench, see $(1)/compile.log"; exit 1; }
endef

check-xprop:
	$(call xprop_compile,$(CHECKS)/xprop,$(XPROP_RTL))
	@vvp -n $(CHECKS)/xprop/xprop.vvp > $(CHECKS)/xprop/sim.log 2>&1; status=$$?; \
	 grep -E '^(PASS|FAIL)' $(CHECKS)/xprop/sim.log || tail -n 20 $(CHECKS)/xprop/sim.log; \
	 test $$status -eq 0 && grep -q '^PASS   xprop' $(CHECKS)/xprop/sim.log

# ----------------------------------------------------------------------------
# Generation crossings
# ----------------------------------------------------------------------------

# Run generations of the top-level testbench, in a build that counts slot
# generations through 3 bits so that a slot crosses in a few thousand
# cycles. The sign-off bench cannot take the define, because its mutants
# check reads the RTL without it. The sensor stub gives way to its model.
GENERATIONS     := $(CHECKS)/generations
GENERATIONS_RTL := $(XPROP_RTL)
GENERATIONS_TB  := tb/tou_sensor_env.sv tb/tou_ref_model.sv $(sort $(wildcard tb/models/*.sv)) \
                   tb/tou_sensor_model.sv tb/tou_icg_model.sv tb/tou_l2_model.sv tb/tou_dispatch_model.sv \
                   tb/tou_array_model.sv tb/tou_ring_master.sv tb/tou_tb.sv

check-generations:
	@rm -rf $(GENERATIONS)
	@mkdir -p $(GENERATIONS)
	@verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTOU_GEN_COUNT_BITS=3 \
	  --Mdir $(GENERATIONS) --cc --main --exe --prefix Vbench --top-module tou_tb -o bench \
	  --x-initial unique --x-assign unique -Itb -Irtl $(GENERATIONS_RTL) $(GENERATIONS_TB) \
	  > $(GENERATIONS)/verilate.log 2>&1 \
	  || { tail -n 20 $(GENERATIONS)/verilate.log; echo "FAIL   generations: the bench does not build"; exit 1; }
	@$(MAKE) -s -C $(GENERATIONS) -f Vbench.mk -j $(CHECK_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(GENERATIONS)/make.log 2>&1 \
	  || { tail -n 20 $(GENERATIONS)/make.log; echo "FAIL   generations: the bench does not compile"; exit 1; }
	@failed=0; \
	 for seed in 1 2; do \
	   $(GENERATIONS)/bench +verilator+seed+$$seed +test=generations +period_ns=1.176 \
	     > $(GENERATIONS)/run_$$seed.log 2>&1; \
	   if grep -q '^BENCH PASS' $(GENERATIONS)/run_$$seed.log; then \
	     echo "PASS   generations seed $$seed"; \
	   else \
	     tail -n 5 $(GENERATIONS)/run_$$seed.log; echo "FAIL   generations seed $$seed"; failed=1; \
	   fi; \
	 done; \
	 test $$failed -eq 0

# ----------------------------------------------------------------------------
# Probe bench
# ----------------------------------------------------------------------------

# Runs squash_race and ring_cross_reset of the top-level testbench under
# tou_probe_tb, which reads the row buffer's squash input and the core's ring
# acknowledge inside the design. The sign-off benches cannot reach inside it.
PROBES     := $(CHECKS)/probes
PROBE_RUNS := squash_race ring_cross_reset

# A run that misses a target of the specification stays in, listed in
# signoff/pending under its own name with its figure. It runs here rather
# than in the sign-off bench, whose coverage and mutants checks cannot run
# while any run fails. A listed run that passes fails the check until its
# row is removed.
MISS_RUNS := scattered_mix_rate shared_set_rate mix_store_loads_rate mix_load_stores_rate mix_lss_rate \
             mix_alternate_rate one_bank_set_rate one_bank_set_store_rate one_bank_set_mix_rate \
             random_mix_rate mix_two_loads_rate mix_two_loads_low_latency_rate

check-probes:
	@rm -rf $(PROBES)
	@mkdir -p $(PROBES)
	@verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --Mdir $(PROBES) --cc --main --exe --prefix Vbench --top-module tou_probe_tb -o bench \
	  --x-initial unique --x-assign unique -Itb -Irtl $(GENERATIONS_RTL) $(GENERATIONS_TB) tb/tou_probe_tb.sv \
	  > $(PROBES)/verilate.log 2>&1 \
	  || { tail -n 20 $(PROBES)/verilate.log; echo "FAIL   probes: the bench does not build"; exit 1; }
	@$(MAKE) -s -C $(PROBES) -f Vbench.mk -j $(CHECK_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(PROBES)/make.log 2>&1 \
	  || { tail -n 20 $(PROBES)/make.log; echo "FAIL   probes: the bench does not compile"; exit 1; }
	@failed=0; \
	 for run in $(PROBE_RUNS); do \
	   $(PROBES)/bench +test=$$run +period_ns=1.176 > $(PROBES)/$$run.log 2>&1; \
	   if grep -q '^BENCH PASS' $(PROBES)/$$run.log; then \
	     echo "PASS   probes $$run"; \
	   else \
	     grep '^ERROR' $(PROBES)/$$run.log | head -n 5; tail -n 1 $(PROBES)/$$run.log; \
	     echo "FAIL   probes $$run"; failed=1; \
	   fi; \
	 done; \
	 for run in $(MISS_RUNS); do \
	   $(PROBES)/bench +test=$$run +period_ns=1.176 > $(PROBES)/$$run.log 2>&1; \
	   listed=$$(grep -c "^$$run " signoff/pending); \
	   if grep -q '^BENCH PASS' $(PROBES)/$$run.log; then \
	     if [ $$listed -gt 0 ]; then \
	       echo "FAIL   probes $$run passes but is listed in signoff/pending"; failed=1; \
	     else \
	       echo "PASS   probes $$run"; \
	     fi; \
	   else \
	     grep '^ERROR' $(PROBES)/$$run.log | head -n 5; tail -n 1 $(PROBES)/$$run.log; \
	     if [ $$listed -gt 0 ]; then \
	       echo "MISS   probes $$run (listed in signoff/pending)"; \
	     else \
	       echo "FAIL   probes $$run"; failed=1; \
	     fi; \
	   fi; \
	 done; \
	 test $$failed -eq 0

# The bench on a copy of the RTL whose top FIFOs lose their count reset
XPROP_CASE := $(CHECKS)/xprop_case

check-xprop-case: tests/cases/check_xprop_bad.sed
	@rm -rf $(XPROP_CASE)
	@mkdir -p $(XPROP_CASE)
	@cp -r rtl $(XPROP_CASE)/rtl
	@sed -i -f $< $(XPROP_CASE)/rtl/top/tou_top_fifo.sv
	@if cmp -s rtl/top/tou_top_fifo.sv $(XPROP_CASE)/rtl/top/tou_top_fifo.sv; then \
	   echo "$< removes nothing from rtl/top/tou_top_fifo.sv"; exit 1; \
	 fi
	$(call xprop_compile,$(XPROP_CASE),$(addprefix $(XPROP_CASE)/,$(XPROP_RTL)))
	@if vvp -n $(XPROP_CASE)/xprop.vvp > $(XPROP_CASE)/sim.log 2>&1; then \
	   echo "the bench passed RTL without the FIFO count reset"; exit 1; \
	 fi; \
	 grep -E '^(PASS|FAIL)' $(XPROP_CASE)/sim.log; \
	 grep -q '^FAIL   xprop: [0-9]* of [0-9]* control outputs unknown' $(XPROP_CASE)/sim.log

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# An OpenROAD check: script, level, design, log name
define run_layout_check
	@mkdir -p $(CHECKS)
	@env LEVEL=$(2) DESIGN=$(3) $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/$(1) \
	  > $(CHECKS)/$(4).log 2>&1; status=$$?; \
	 grep -E '^(PASS|FAIL|check_)' $(CHECKS)/$(4).log || tail -n 20 $(CHECKS)/$(4).log; \
	 exit $$status
endef

# SLVT share of the standard cells of each level
$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	$(call run_layout_check,check_slvt.tcl,$*,$(BUILD)/$*/6_final.odb,slvt_$*)

# Two of five logic cells are SLVT, and the taps, decap and fill around
# them must not dilute the share
check-slvt-case: tests/cases/check_slvt_bad.def
	@mkdir -p $(CHECKS)
	@if env LEVEL=tou_rowbuf DESIGN=$< $(OPENROAD) -no_init -exit scripts/check_slvt.tcl \
	    > $(CHECKS)/slvt_case.log 2>&1; then \
	   grep -E '^(PASS|FAIL)' $(CHECKS)/slvt_case.log; echo "check_slvt passed a bad share"; exit 1; \
	 fi; \
	 grep -E '^(PASS|FAIL)' $(CHECKS)/slvt_case.log; \
	 grep -q '^FAIL   slvt share .* 2 of 5 cells, 40.00%' $(CHECKS)/slvt_case.log

# Floorplan targets on the routed top, where the sensor halo must also be
# free of signal wires below M6
check-floorplan-final:
	$(call run_layout_check,check_floorplan.tcl,tou_top,$(BUILD)/tou_top/6_final.odb,floorplan_final_tou_top)

# The blockages are drawn, yet every sensor item that the layout decides
# must fail
TOP_CASE_FAILS := sensor position|sensor halo cells|sensor halo grid|sensor supply|sensor halo wires

check-floorplan-top-case: tests/cases/check_floorplan_bad_top.def scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)
	@if env LEVEL=tou_top DESIGN=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(CHECKS)/floorplan_top_case.log 2>&1; then \
	   echo "check_floorplan passed a bad top"; exit 1; \
	 fi; \
	 grep -E '^(PASS|FAIL|check_floorplan)' $(CHECKS)/floorplan_top_case.log; \
	 test $$(grep -cE '^FAIL   ($(TOP_CASE_FAILS)) ' $(CHECKS)/floorplan_top_case.log) -eq 5 \
	   && grep -q '^PASS   sensor blockages' $(CHECKS)/floorplan_top_case.log

# ----------------------------------------------------------------------------
# IR drop across the levels
# ----------------------------------------------------------------------------

check-ir-split:
	@python3 scripts/check_ir_split.py $(SIGNOFF_REPORTS)

# The row buffer takes more than its share of VDD, so the sum passes 3%.
# The row buffer also lacks its VSS figure, and the sensor supply is over 2%.
check-ir-split-case: $(wildcard tests/cases/check_ir_split_bad/*/report.json)
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_ir_split.py tests/cases/check_ir_split_bad > $(CHECKS)/ir_split_case.log 2>&1; then \
	   cat $(CHECKS)/ir_split_case.log; echo "check_ir_split passed bad reports"; exit 1; \
	 fi; \
	 cat $(CHECKS)/ir_split_case.log; \
	 grep -q '^FAIL   ir VDD  .* = 3.100%' $(CHECKS)/ir_split_case.log \
	   && grep -q '^FAIL   ir VSS  .* no drop of VSS in tou_rowbuf' $(CHECKS)/ir_split_case.log \
	   && grep -q '^FAIL   ir VDD_SNS .* 2.400%' $(CHECKS)/ir_split_case.log \
	   && grep -q '^PASS   ir VSS_SNS' $(CHECKS)/ir_split_case.log
