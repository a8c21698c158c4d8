# ============================================================================
# pin_times.tcl : Top's timing at every partition pin
# ============================================================================

proc fail {message} {
  puts "pin_times: $message"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# One mode and one corner a session, run from the project root
set mode       [env_or MODE func]
set corner     [env_or CORNER SS]
set corner_lc  [string tolower $corner]
set build      [env_or BUILD build]
set handoff    [env_or HANDOFF_DIR $build/handoff]
set partitions {tou_bank tou_rowbuf}

if {$mode ni {func shift} || $corner ni {SS FF}} {
  fail "MODE must be func or shift and CORNER SS or FF, not $mode and $corner"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlist $handoff/tou_top/tou_top.v
set spef    $handoff/tou_top/tou_top.spef
set sdc     constraints/tou_top_$mode.sdc
set inputs  [list $netlist $spef $sdc views/tou_sensor_$corner_lc.lib]
foreach partition $partitions {
  lappend inputs $handoff/$partition/${partition}_$corner_lc.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

suppress_msg 1212
source scripts/sta_common.tcl
read_cell_liberty $corner $build/tou_top/budget_liberty
foreach partition $partitions {
  read_liberty $handoff/$partition/${partition}_$corner_lc.lib
}
read_liberty views/tou_sensor_$corner_lc.lib

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $netlist
if {[catch {link_design tou_top} message]} {
  fail "tou_top does not link: $message"
}

foreach partition $partitions {
  set copies($partition) [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {![llength $copies($partition)]} {
    fail "tou_top holds no $partition"
  }
}

# The kit's extraction rules have one corner, so one SPEF serves SS and FF
if {[catch {read_spef $spef} message]} {
  fail "$spef: $message"
}

# A driver with no load, such as a reserved descriptor bit, has no net to
# extract, so only loaded drivers count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
lassign [unannotated_drivers $annotation] unannotated partial
if {$unannotated + $partial > 0} {
  fail "$unannotated loaded drivers of tou_top have no parasitics and $partial only some"
}

# ----------------------------------------------------------------------------
# Constraints and timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

sta::worst_slack_cmd max
sta::find_requireds

# ----------------------------------------------------------------------------
# Times at the pins
# ----------------------------------------------------------------------------

# A path under a set_max_delay that names no end clock, such as one from a
# reset pin, is held to that bound instead of the clock
proc bounded_apart {tag} {
  foreach state [regexp -all -inline {PathDelay \S+ -(?:max|min)(?: -(?:from|thru|to) \{[^\}]*\})*} $tag] {
    if {![string match {* -to *} $state]} {
      return 1
    }
  }
  return 0
}

# {side} -> latest (max) or earliest (min) data arrival and the tightest
# required time, in ps, of the paths that a clock launches through a pin.
# A path that no check constrains carries an infinite required time and is
# left out, so a port behind a false path counts as unconstrained, and so
# does a path that a bound above holds.
proc data_times {pin clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag  [$path tag]
        if {[string match {*(clock *} $tag] || ![regexp {^\S+ \S+ \S+ (\S+) [v^] } $tag -> path_clock]} {
          continue
        }
        set required [$path required]
        if {$path_clock ne $clock || abs($required) > 1.0 || [bounded_apart $tag]} {
          continue
        }
        set arrival  [expr {[$path arrival] * 1e12}]
        set required [expr {$required * 1e12}]
        if {[dict exists $times $side]} {
          lassign [dict get $times $side] old_arrival old_required
          if {$side eq "max"} {
            set arrival  [expr {max($arrival, $old_arrival)}]
            set required [expr {min($required, $old_required)}]
          } else {
            set arrival  [expr {min($arrival, $old_arrival)}]
            set required [expr {max($required, $old_required)}]
          }
        }
        dict set times $side [list $arrival $required]
      }
      $paths finish
    }
  }
  return $times
}

# Earliest and latest rising clock arrival (ps) at a pin
proc clock_times {pin clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc field {value} {
  expr {$value eq "" ? "-" : [format %.2f $value]}
}

file mkdir $build/tou_top/reports
set out_file $build/tou_top/reports/pin_times_${mode}_$corner_lc.txt
set output [open $out_file w]
puts $output "# Top's timing at the partition pins, mode $mode, corner $corner, in ps"
puts $output "# $netlist with $spef"
puts $output "# partition copy port direction clock_early clock_late arrival_max required_max arrival_min required_min"

set core_period [expr {[sta::time_ui_sta [get_property [get_clocks core_clk] period]] * 1e12}]
puts $output "period core_clk [format %.2f $core_period]"

set counts {}
foreach partition $partitions {
  foreach copy $copies($partition) {
    set clock [clock_times [get_pins $copy/clk] core_clk]
    if {![llength $clock]} {
      fail "core_clk does not reach $copy/clk"
    }
    lassign $clock early late
    foreach pin [get_pins $copy/*] {
      set port [string range [get_full_name $pin] [string length $copy/] end]
      set direction [get_property $pin direction]
      if {$port eq "clk" || $direction ni {input output}} {
        continue
      }
      set times [data_times $pin core_clk]
      set fields [list $partition $copy $port $direction [field $early] [field $late]]
      foreach side {max min} {
        if {[dict exists $times $side]} {
          lassign [dict get $times $side] arrival required
          lappend fields [field $arrival] [field $required]
          dict incr counts "$copy $side"
        } else {
          lappend fields - -
        }
      }
      puts $output [join $fields " "]
    }
  }
}
close $output

foreach partition $partitions {
  foreach copy $copies($partition) {
    set pins [llength [get_pins $copy/*]]
    puts [format "pin_times %-5s %s %-9s %4d pins, %4d with a setup path, %4d with a hold path" $mode $corner $copy \
      $pins [expr {[dict exists $counts "$copy max"] ? [dict get $counts "$copy max"] : 0}] \
      [expr {[dict exists $counts "$copy min"] ? [dict get $counts "$copy min"] : 0}]]
  }
}
