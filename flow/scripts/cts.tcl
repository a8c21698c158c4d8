# ============================================================================
# cts.tcl : Clock trees and timing repair at both corners
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/clock_repair.tcl

# Database and constraints
read_db $level_dir/4_place.odb
read_constraints $sdc_file $level_dir/reports/5_cts_constraints.rpt
set_wire_parasitics

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked SRAMs
# well ahead of the flops around them. Their clock pins leave the net for
# the build and join the leaf net of the nearest flop of the same clock
# afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $sram_clock_pins [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set flops {}
    foreach other [$net getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]]} {
        lappend flops $other
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    lappend sram_pins [list $iterm $flops]
    $iterm disconnect
  }
}
utl::info FLW 80 "[llength $sram_pins] SRAM clock pins taken off the tree."

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set_dont_use $repair_dont_use

# LVT buffers like the flops, and a BUFx12 root. Clock wires are taken on
# M5 (set_wire_parasitics), where the platform default would double them.
estimate_parasitics -placement
repair_clock_inverters
# A level may add options of its own (settings(LEVEL,cts_args))
set cts_args [expr {[info exists settings($level,cts_args)] ? $settings($level,cts_args) : {}}]
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
utl::info FLW 83 "Clock tree options: $cts_args"
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$cts_args

# Each SRAM clock pin joins the leaf net of its nearest flop
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getInst] getMaster] ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $sram_pins {
  lassign $entry iterm flops
  lassign [pin_center $iterm] x y
  set best      {}
  set best_dist {}
  foreach flop $flops {
    lassign [pin_center $flop] fx fy
    set dist [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $dist < $best_dist} {
      set best      $flop
      set best_dist $dist
    }
  }
  $iterm connect [$best getNet]
}

# Each SRAM clock pin then moves to a buffer of its own beside that leaf
# buffer (clock_repair.tcl): on the routed partitions of run D1 a BUFx8
# leaf with two SRAMs on it slewed 111 ps at SS
if {[llength $sram_pins] > 0} {
  utl::info FLW 85 "[isolate_macro_clock_pins] SRAM clock pins moved to buffers of their own."
}

# Registers left on the nets between the tree's buffers move to buffers of
# their own where the level asks for it (clock_repair.tcl)
if {[info exists settings($level,clock_isolate_registers)] && $settings($level,clock_isolate_registers)} {
  utl::info FLW 84 "[isolate_clock_registers] clock nets between buffers had registers on them."
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree builder places the partitions' clock pins by their Liberty
# insertion delay, but it left the row buffer's flops 90 ps and the banks'
# 35 ps ahead of the top's own registers at SS. Each pin gets clock buffers
# in front until the middle of its partition's internal latency lands on the
# mean latency of the top's registers.
proc internal_latency {master} {
  set view [open $::build_root/$master/$::partition_views/${master}_ss.lib]
  set text [read $view]
  close $view
  set latency {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 81 "No $kind clock tree path in the $master view."
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}

proc balance_partition_clocks {block} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact {tou_bank tou_rowbuf} [[$inst getMaster] getName]] >= 0} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] == 0} {
    return
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set registers [dict get [clock_arrival::latencies {tou_bank tou_rowbuf tou_sensor}] core_clk]
  set sum 0.0
  dict for {pin corners} $registers {
    set sum [expr {$sum + [dict get $corners ss]}]
  }
  set mean [expr {$sum / [dict size $registers] * 1e12}]

  foreach inst $partitions {
    set name   [$inst getName]
    set target [expr {$mean - [internal_latency [[$inst getMaster] getName]]}]
    set added  0
    while {$added < 20} {
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      if {$arrival >= $target - 8.0} {
        break
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins $name/clk]] \
        -load_pins [get_pins $name/clk] -buffer_name ${name}_clock_delay
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 82 [format "%s: %d clock buffers, pin at %.1f ps for %.1f ps." $name $added $arrival $target]
  }
}

set_propagated_clock [all_clocks]
balance_partition_clocks $block

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------

# The SDC measures the mean clock arrival once the tree is built, so it is
# read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -placement

# Branches whose port registers all lie early take delay buffers where the
# level asks for it (clock_repair.tcl), and the SDC measures the mean
# arrival again
if {[info exists settings($level,port_branch_balance)]} {
  balance_port_branches {*}$settings($level,port_branch_balance)
  utl::info FLW 151 "$::port_branch_buffers delay buffers in front of early port register branches."
  if {$::port_branch_buffers > 0} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_wire_parasitics
    estimate_parasitics -placement
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $level_dir/reports/5_cts_skew.rpt
# Tree before repair, for clock studies; CTS_TREE_ONLY stops here
set tree_db [expr {[info exists ::env(CTS_TREE_DB)] ? $::env(CTS_TREE_DB) : "$level_dir/5_cts_tree.odb"}]
write_db $tree_db
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_stage_timing
detailed_placement
optimize_mirroring
check_legal_placement

write_db $level_dir/5_cts.odb
estimate_parasitics -placement
report_stage $level_dir/reports/5_cts.rpt
