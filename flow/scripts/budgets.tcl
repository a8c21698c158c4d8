# ============================================================================
# budgets.tcl : Partition port budgets from the top's pin times
# ============================================================================

proc fail {message} {
  puts "budgets: $message"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# One mode a run, from the pin times of both corners
set mode       [env_or MODE func]
set build      [env_or BUILD build]
set handoff    [env_or HANDOFF_DIR $build/handoff]
set corners    {ss ff}
set partitions {tou_bank tou_rowbuf}

if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}

# ----------------------------------------------------------------------------
# Partition constraints
# ----------------------------------------------------------------------------

proc sdc_value {file pattern} {
  if {![file exists $file]} {
    fail "no $file"
  }
  set input [open $file]
  set text  [read $input]
  close $input
  if {![regexp -line $pattern $text -> value]} {
    fail "no line matching '$pattern' in $file"
  }
  return $value
}

set common constraints/tou_partition_common.sdc
set setup_uncertainty [sdc_value $common {^set_clock_uncertainty -setup\s+(\S+)}]
set hold_uncertainty  [sdc_value $common {^set_clock_uncertainty -hold\s+(\S+)}]
foreach partition $partitions {
  set file constraints/${partition}_$mode.sdc
  set period($partition)  [sdc_value $file {^set clock_period\s+(\S+)}]
  set planned($partition) [sdc_value $file {^set port_delay\s+(\S+)}]
  set macros($partition)  [sdc_value $file {^set typical_macros\s+(\S+)}]
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Each budget counts from the core_clk edge at the partition's clk pin. An
# input takes the top's arrival at the pin less the earliest clock there
# (max) or the latest (min). An output takes the period less the top's
# required time at the pin, shifted by the clock at the pin, with the
# partition's own uncertainty given back, so that the partition alone sees
# the slack that the top sees at the pin. The worse value of every copy and
# both corners is kept.
set copies {}
foreach corner $corners {
  set file $build/tou_top/reports/pin_times_${mode}_$corner.txt
  if {![file exists $file]} {
    fail "no $file"
  }
  set input [open $file]
  set rows 0
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || ![llength $fields]} {
      continue
    }
    if {[lindex $fields 0] eq "period"} {
      set top_period [lindex $fields 2]
      continue
    }
    if {[llength $fields] != 10} {
      fail "$file: unparsed line '$line'"
    }
    lassign $fields partition copy port direction early late arrival_max required_max arrival_min required_min
    if {$partition ni $partitions} {
      fail "$file: unknown partition $partition"
    }
    if {abs($top_period - $period($partition)) > 0.5} {
      fail "core_clk is $top_period ps in the top and $period($partition) ps in constraints/${partition}_$mode.sdc"
    }
    dict set copies $partition $copy 1
    dict set budget($partition) $port direction $direction
    set values {}
    if {$direction eq "input"} {
      if {$arrival_max ne "-"} {
        dict set values max [expr {$arrival_max - $early}]
      }
      if {$arrival_min ne "-"} {
        dict set values min [expr {$arrival_min - $late}]
      }
    } else {
      if {$required_max ne "-"} {
        dict set values max [expr {$period($partition) - $setup_uncertainty + $late - $required_max}]
      }
      if {$required_min ne "-"} {
        dict set values min [expr {$early - $required_min + $hold_uncertainty}]
      }
    }
    dict for {side value} $values {
      if {[dict exists $budget($partition) $port $side]} {
        set old [dict get $budget($partition) $port $side]
        set value [expr {$side eq "max" ? max($old, $value) : min($old, $value)}]
      }
      dict set budget($partition) $port $side $value
    }
    incr rows
  }
  close $input
  if {$rows == 0} {
    fail "$file holds no partition pin"
  }
}

# ----------------------------------------------------------------------------
# Constraint files
# ----------------------------------------------------------------------------

proc ruled {output title} {
  puts $output "# [string repeat - 76]\n# $title\n# [string repeat - 76]\n"
}

proc port_line {command side value port} {
  format "%-16s -clock core_clk -%s %8.1f \[get_ports {%s}\]" $command $side $value $port
}

set summary {}
foreach partition $partitions {
  set file $handoff/$partition/${partition}_${mode}_budget.sdc
  set output [open $file w]
  puts $output "# [string repeat = 76]"
  puts $output "# [file tail $file] : Port budgets from the top, $mode"
  puts $output "# [string repeat = 76]\n"
  puts $output "# Times are in ps and count from the core_clk edge at the clk pin. They"
  puts $output "# come from the top's final netlist and parasitics, the worse of SS and FF"
  puts $output "# and of every copy ([join [lsort -dictionary [dict keys [dict get $copies $partition]]] {, }])."
  puts $output "# A port that no constrained path of the top reaches keeps the planned"
  puts $output "# budget, taken here against the clock edge.\n"

  ruled $output core_clk
  puts $output "create_clock -name core_clk -period $period($partition) \[get_ports clk\]"
  puts $output "set_propagated_clock \[get_clocks core_clk\]"
  puts $output "set_clock_uncertainty -setup $setup_uncertainty \[get_clocks core_clk\]"
  puts $output "set_clock_uncertainty -hold  $hold_uncertainty \[get_clocks core_clk\]\n"

  ruled $output "Mode and variation"
  puts $output "set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] \[get_ports scan_en\]\n"
  foreach kind {cell_delay net_delay} {
    puts $output "set_timing_derate -early 0.95 -$kind"
    puts $output "set_timing_derate -late  1.05 -$kind"
  }
  puts $output "\n# The SRAM model has a typical view only"
  puts $output "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */$macros($partition)\]"
  puts $output "set_timing_derate -late  1.10 -cell_delay \[get_lib_cells */$macros($partition)\]\n"

  ruled $output Ports
  puts $output "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
  puts $output "set_load 5 \[all_outputs\]\n"

  set derived {}
  set kept {}
  foreach port [lsort -dictionary [dict keys $budget($partition)]] {
    set fields [dict get $budget($partition) $port]
    set command [expr {[dict get $fields direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    foreach side {max min} {
      if {[dict exists $fields $side]} {
        lappend derived [port_line $command $side [dict get $fields $side] $port]
      } else {
        lappend kept [port_line $command $side [expr {$side eq "max" ? $planned($partition) : 0}] $port]
      }
    }
  }
  puts $output [join $derived \n]
  if {[llength $kept]} {
    puts $output "\n# No constrained path of the top reaches these ports in this mode"
    puts $output [join $kept \n]
  }
  close $output

  lappend summary [format "budgets %-5s %-10s %4d ports, %4d delays from the top, %4d planned" \
    $mode $partition [dict size $budget($partition)] [llength $derived] [llength $kept]]
  foreach {direction side} {input max input min output max output min} {
    set values {}
    dict for {port fields} $budget($partition) {
      if {[dict get $fields direction] eq $direction && [dict exists $fields $side]} {
        lappend values [dict get $fields $side]
      }
    }
    if {[llength $values]} {
      lappend summary [format "budgets %-5s %-10s %-6s -%s from %8.1f to %8.1f ps" $mode $partition \
        $direction $side [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

set output [open $build/tou_top/reports/budgets_$mode.rpt w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]
