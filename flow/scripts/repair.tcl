# ============================================================================
# repair.tcl : Timing repair and stage reports
# ============================================================================

# The platform bars the thin xp cells, and scan flops, clock gates and ties
# are never chosen by repair
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE*}

# Margins for what flat timing and extraction take away later
# (settings(LEVEL,setup_margin), slew_margin and cap_margin, in ps and %)
proc level_setting {key default} {
  if {[info exists ::settings($::level,$key)]} {
    return $::settings($::level,$key)
  }
  return $default
}
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : [level_setting setup_margin 10]}]
set hold_margin  [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set shift_hold_margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : 3}]
set slew_margin  [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : [level_setting slew_margin 0]}]
set cap_margin   [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : [level_setting cap_margin 0]}]

# Design rules and setup under the functional case analysis. The constraints
# hold scan_en and test_mode at 0, which hides the shift paths, so hold is
# repaired with both free and the case analysis is set again after it.
proc repair_stage_timing {} {
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -max_passes 10

  # Shift paths run from QN straight into the next SI and come out of the
  # tree about 7 ps over the 10 ps hold uncertainty, so the full margin put
  # a delay cell on about 800 of them in the row buffer (run D1). The SI
  # checks are left out of the first repair and keep a margin of their own.
  # The HB delay cells are thin xp cells, which the platform bars, but they
  # give several times the delay of a buffer.
  set scan_inputs [get_pins -quiet */SI]
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  if {[llength $scan_inputs] > 0} {
    set_false_path -hold -to $scan_inputs
  }
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 40
  if {[llength $scan_inputs] > 0} {
    unset_path_exceptions -hold -to $scan_inputs
  }

  set held {}
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] > 0} {
      unset_case_analysis [get_ports $port]
      lappend held $port
    }
  }
  repair_timing -hold -hold_margin $::shift_hold_margin -max_buffer_percent 40
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  foreach port $held {
    set_case_analysis 0 [get_ports $port]
  }
}

proc check_legal_placement {} {
  set violations [check_placement -verbose]
  if {[string is integer -strict $violations] && $violations > 0} {
    utl::error FLW 70 "$violations placement violations."
  }
}

# Slack over the loaded corners, the worst paths and the design's size
proc report_stage {report_file} {
  set report [open $report_file w]
  puts $report [format "setup wns  %8s ps" [sta::format_time [sta::worst_slack_cmd max] 1]]
  puts $report [format "setup tns  %8s ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  puts $report [format "hold wns   %8s ps" [sta::format_time [sta::worst_slack_cmd min] 1]]
  puts $report [format "hold tns   %8s ps" [sta::format_time [sta::total_negative_slack_cmd min] 1]]
  puts $report [format "instances  %8d" [llength [[ord::get_db_block] getInsts]]]
  close $report
  puts [exec cat $report_file]

  set paths_file [file rootname $report_file]_paths.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $paths_file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths_file
  report_design_area
  # report_check_types stopped the top's global-route stage once, after its
  # report, with 'invalid command name' on a line of dashes; the report is
  # kept and the stage goes on
  if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1} message]} {
    utl::warn FLW 99 "report_check_types: $message"
  }
}
