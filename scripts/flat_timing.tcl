# ============================================================================
# flat_timing.tcl : Flat timing of the top and both partitions
# ============================================================================

proc fail {message} {
  puts "flat_timing: $message"
  exit 1
}

proc progress {step} {
  puts "flat_timing: $step at [expr {[clock seconds] - $::start}] s"
}

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# One mode and one corner a session, run from the project root
set start     [clock seconds]
set mode      [env_or MODE func]
set corner    [env_or CORNER SS]
set corner_lc [string tolower $corner]
set build     [env_or BUILD build]

# Trials on databases before sign-off can take LEVEL.v netlists from
# NETLIST_DIR and LEVEL_CORNER.spef parasitics from SPEF_DIR, or run with
# NO_SPEF=1 and IDEAL_CLOCKS=1. A trial never passes.
set use_spef  [expr {![env_or NO_SPEF 0]}]
set ideal     [env_or IDEAL_CLOCKS 0]
set trial     [expr {[info exists ::env(NETLIST_DIR)] || [info exists ::env(SPEF_DIR)] || !$use_spef || $ideal}]
set out_dir   $build/flat/[expr {$trial ? "trial_" : ""}]${mode}_$corner_lc

if {$mode ni {func shift} || $corner ni {SS FF}} {
  fail "MODE must be func or shift and CORNER SS or FF, not $mode and $corner"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set levels {tou_bank tou_rowbuf tou_top}
foreach level $levels {
  set signoff_dir $build/signoff/$level
  if {[info exists ::env(NETLIST_DIR)]} {
    set netlist($level) $::env(NETLIST_DIR)/$level.v
  } else {
    set netlist($level) $signoff_dir/layout/final.v
  }
  if {[info exists ::env(SPEF_DIR)]} {
    set spef($level) $::env(SPEF_DIR)/${level}_$corner.spef
  } else {
    set spef($level) $signoff_dir/parasitics/$corner.spef
  }
  if {![file exists $netlist($level)]} {
    fail "no netlist $netlist($level)"
  }
  if {$use_spef && ![file exists $spef($level)]} {
    fail "no parasitics $spef($level)"
  }
}

set sdc_file constraints/tou_top_$mode.sdc
if {![file exists $sdc_file]} {
  fail "no constraints $sdc_file"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

suppress_msg 1212
source scripts/sta_common.tcl
read_cell_liberty $corner $build/flat/liberty
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The SRAM views are typical only and the SDC derates them
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty views/tou_sensor_$corner_lc.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

progress "libraries read"
foreach level $levels {
  read_verilog $netlist($level)
}
if {[catch {link_design tou_top} message]} {
  fail "tou_top does not link: $message"
}

set partitions {}
foreach level {tou_bank tou_rowbuf} {
  set copies [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $copies]} {
    fail "tou_top holds no $level"
  }
  foreach copy $copies {
    lappend partitions [get_full_name $copy] $level
  }
}
set sensor [get_cells -quiet -filter "ref_name == tou_sensor" *]
if {[llength $sensor] != 1} {
  fail "tou_top holds [llength $sensor] sensors"
}
progress "design linked"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A SPEF names its own hierarchy divider, which the reader must be told
proc read_parasitics {file args} {
  set divider /
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $input
  sta::set_path_divider $divider
  set status [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$status} {
    fail "$file: $message"
  }
}

if {$use_spef} {
  read_parasitics $spef(tou_top)
  foreach {copy level} $partitions {
    read_parasitics $spef($level) -path $copy
  }
  sta::redirect_file_begin $out_dir/annotation.txt
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set annotation [read [set input [open $out_dir/annotation.txt]]]
  close $input
  lassign [unannotated_drivers $annotation] unannotated partial
  if {$unannotated + $partial > 0} {
    fail "$unannotated loaded drivers have no parasitics and $partial only some, see $out_dir/annotation.txt"
  }
  progress "parasitics read"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The script that the SDC sources measures port budgets from the mean clock
# arrival, and does so on propagated clocks only once the tree is built
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc_file
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
progress "constraints read"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_file $out_dir/report.txt
set digits 1

# Worst slack of the paths through some pins, or an empty string
proc worst_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

sta::redirect_string_begin
check_setup -verbose
set setup_problems [string trim [sta::redirect_string_end]]

sta::redirect_file_begin $report_file
puts "Flat timing, mode $mode, corner $corner"
puts ""
foreach level $levels {
  puts [format "  %-22s %s" "$level netlist" $netlist($level)]
  if {$use_spef} {
    puts [format "  %-22s %s" "$level parasitics" $spef($level)]
  }
}
if {!$use_spef} {
  puts [format "  %-22s %s" parasitics "none, wires are not timed"]
}
if {$ideal} {
  puts [format "  %-22s %s" clocks ideal]
}
foreach {copy level} $partitions {
  puts [format "  %-22s %s" partition "$copy ($level)"]
}

puts "\n[string repeat = 78]\nConstraint checks\n[string repeat = 78]"
puts [expr {$setup_problems eq "" ? "No unclocked registers, unconstrained endpoints or loops." : $setup_problems}]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts "\n[string repeat = 78]\nWorst setup paths\n[string repeat = 78]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits $digits
report_checks -path_delay max -group_path_count 50 -format end -digits $digits

puts "\n[string repeat = 78]\nWorst hold paths\n[string repeat = 78]"
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits $digits
report_checks -path_delay min -group_path_count 50 -format end -digits $digits

# The sensor's outputs start the only paths that its view holds
set sensor_name [get_full_name $sensor]
set sensor_pins [get_pins [list $sensor_name/droop_alert $sensor_name/temp_code*]]
puts "\n[string repeat = 78]\nSensor paths\n[string repeat = 78]"
foreach side {max min} {
  report_checks -path_delay $side -through $sensor_pins -group_path_count 9 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits $digits
}
set sensor_setup [worst_through $sensor_pins max]
set sensor_hold  [worst_through $sensor_pins min]
sta::redirect_file_end
progress "reports written"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
foreach {label value} [list "setup WNS" $setup_wns "hold WNS" $hold_wns \
                            "sensor setup" $sensor_setup "sensor hold" $sensor_hold] {
  if {$value eq ""} {
    lappend failures "$label has no path"
  } elseif {$value < 0} {
    lappend failures "$label [format %.1f $value] ps"
  }
}
if {$setup_problems ne ""} {
  lappend failures "check_setup reports problems"
}
if {$trial} {
  lappend failures "a trial on other inputs is no sign-off"
}

set summary [format "%-6s %-3s  setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f  sensor setup %8s hold %8s ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
  [expr {$sensor_setup eq "" ? "none" : [format %.1f $sensor_setup]}] \
  [expr {$sensor_hold eq "" ? "none" : [format %.1f $sensor_hold]}]]
set verdict [expr {[llength $failures] ? "FAIL  [join $failures {, }]" : "PASS"}]

set report [open $report_file a]
puts $report "\n$summary\n$verdict"
close $report
set output [open $out_dir/summary.txt w]
puts $output "$summary\n$verdict"
close $output

puts "flat_timing $summary"
puts "flat_timing $mode $corner: $verdict"
exit [expr {[llength $failures] > 0}]
