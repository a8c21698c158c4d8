# ============================================================================
# eco.tcl : Timing and slew repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/repair.tcl

read_db $level_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file $level_dir/reports/5_eco_constraints.rpt
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set top_layer $settings($level,top_layer)
set clock_layers [expr {[info exists settings($level,clock_layers)] ? $settings($level,clock_layers) : "$min_signal_layer-$top_layer"}]
set_routing_layers -signal $min_signal_layer-$top_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# New and moved nets are estimated from their placement, every other net
# keeps its extracted values. The kit's rules have one corner, so the same
# SPEF is read for each loaded corner.
proc annotate_routed {spef_file} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file delete -force $spef_file
  write_spef $spef_file
  if {![file exists $spef_file]} {
    utl::error FLW 114 "No parasitics were extracted from the routed database."
  }
  foreach corner_name $::corners {
    read_spef -corner [string tolower $corner_name] $spef_file
  }
}

proc slew_violations {} {
  return [sta::max_slew_violation_count]
}

annotate_routed $level_dir/5_eco_before.spef
report_stage $level_dir/reports/5_eco_before.rpt
set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
set slew_before  [slew_violations]
utl::info FLW 110 "Routed: setup WNS [sta::format_time $setup_before 1] ps, hold WNS [sta::format_time $hold_before 1] ps, $slew_before slew violations."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance's place and every net's pins, to find what the repair
# touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0} {
  array set place_before {}
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) "[$inst getLocation] [[$inst getMaster] getName]"
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  global_route -start_incremental
  repair_stage_timing
  detailed_placement
  check_legal_placement
  global_route -end_incremental

  # Wires of every net whose pins changed, moved or were resized go, so the
  # router connects them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists place_before($name)] || $place_before($name) ne "[$inst getLocation] [[$inst getMaster] getName]"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 111 "[dict size $touched] nets touched by the repair, $destroyed wires removed."

  detailed_route \
    -output_drc $level_dir/reports/5_eco_drc.rpt \
    -save_guide_updates \
    -verbose 1
} else {
  utl::info FLW 112 "Nothing to repair."
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

write_db $level_dir/5_eco.odb.part
file rename -force $level_dir/5_eco.odb.part $level_dir/5_eco.odb

annotate_routed $level_dir/5_eco_after.spef
report_stage $level_dir/reports/5_eco.rpt
utl::info FLW 113 "After the repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, [slew_violations] slew violations."
