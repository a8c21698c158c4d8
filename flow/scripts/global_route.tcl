# ============================================================================
# global_route.tcl : Global routing with repair on routed estimates
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/repair.tcl

# Database and constraints
read_db $level_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file $level_dir/reports/5_grt_constraints.rpt
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set top_layer $settings($level,top_layer)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Layers and their adjustments (setup.tcl). Overflow that is left is
# reported and goes to the detailed router rather than stopping the run.
set_global_routing_layers

# Extra router options of the level (settings(LEVEL,grt_args), or GRT_ARGS)
set grt_args [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : [level_setting grt_args {}]}]

pin_access
global_route -congestion_iterations 50 -allow_congestion {*}$grt_args \
  -congestion_report_file $level_dir/reports/5_grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage $level_dir/reports/5_grt_before_repair.rpt

# GRT_REPAIR=0 leaves the repair out, for a first pass whose timing is
# repaired later
#
# Where the rows are full, legalizing the repair's buffers moves cells up to
# 20 um, and the rerouted nets come back slower than before the repair. The
# repair then runs again on the new routes, up to grt_repair_rounds times.
set repair_rounds [expr {[info exists ::env(GRT_REPAIR_ROUNDS)] ? $::env(GRT_REPAIR_ROUNDS) : [level_setting grt_repair_rounds 1]}]
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_stage_timing
    global_route -start_incremental
    detailed_placement
    check_legal_placement
    global_route -end_incremental -congestion_report_file $level_dir/reports/5_grt_congestion_repaired.rpt
    estimate_parasitics -global_routing
    set round_slack [sta::worst_slack_cmd max]
    utl::info FLW 96 "Repair round $round: setup WNS [sta::format_time $round_slack 1] ps."
    if {$round_slack >= 0} {
      break
    }
  }
} else {
  utl::warn FLW 98 "Timing repair after global routing left out (GRT_REPAIR=0)."
}

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_supplies $block [expr {$level eq "tou_top" ? {VDD VSS VDD_SNS VSS_SNS} : {VDD VSS}}]
write_db $level_dir/5_grt.odb

estimate_parasitics -global_routing
report_stage $level_dir/reports/5_grt.rpt
