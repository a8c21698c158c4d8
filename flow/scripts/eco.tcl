# ============================================================================
# eco.tcl : Timing and slew repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/clock_repair.tcl
source [file dirname [info script]]/guides.tcl

# A level may add repairs of its own in eco_LEVEL.tcl beside this script,
# by defining level_eco_repair, which each round calls before its timing
# repair. Only that level's stage key holds the file (INPUTS_LEVEL_5_eco in
# flow/physical.mk), so that it changes no other level's ECO stage.
set level_eco_script [file dirname [info script]]/eco_$level.tcl
if {[file exists $level_eco_script]} {
  source $level_eco_script
}

# Shift paths are repaired here on extracted wires. Flat timing reads hold
# inside a partition some picoseconds worse than the partition alone, and
# routing took the row buffer's shift paths from +3 ps in the estimate to
# -9.9 ps (run D1), so the stage keeps 6 ps on them.
if {![info exists ::env(SHIFT_HOLD_MARGIN)]} {
  set shift_hold_margin 6
}

# The repair here reads extracted wires, which are what sign-off reads (the
# via resistance is in the technology LEF), so it keeps no slew or
# capacitance margin. With the stage's 10% the row buffer's second round of
# run E2 found 50 pins over 288 ps where sign-off counts 5 over 320, and its
# 54 buffers on the read-index fanout took setup from -20.9 to -83.8 ps.
if {![info exists ::env(SLEW_MARGIN)]} {
  set slew_margin 0
}
if {![info exists ::env(CAP_MARGIN)]} {
  set cap_margin 0
}

# Port register skew rule of sign-off (5% of the 1,176 ps period), the
# guard kept from it, and how far a register may move to another leaf
set port_skew_limit 58.8
set port_skew_guard 10.0
set port_skew_reach 40.0

# Each round runs in an OpenROAD session of its own (ECO_ROUND, set by the
# stage's rule in flow/physical.mk). A second round in the session of the
# first crashed twice on the row buffer of run F7, in repair_design, with
# RSZ-0074 (a tree from global routes that reached 1 of 2 pins) and with
# signal 11 in GlobalRouter::addDirtyNet, called from the detailed router's
# pin access update: the repair took its parasitics from the global routes
# that the first round's routing left in the session, and its edits reached
# the detailed router that the first round had run. Putting the estimate
# back on the placement after each extraction did not prevent it. A new
# session starts from a database, and global routes of every net (below).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# ECO_SOURCE names another routed database for the first round to start
# from (by hand, for a further round on a repaired one). A later round
# starts from the database that the round before it kept.
if {$eco_round > 1} {
  set eco_source 5_eco_round[expr {$eco_round - 1}]
} else {
  set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
}
read_db $level_dir/$eco_source.odb
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use $repair_dont_use

# Here repair may size scan flops up. Synthesis gives every flop the
# smallest scan flop, SDFHx1, and the earlier stages never resize one, so
# run F5 left the row buffer's last setup endpoint (-3.2 ps) and its six
# slew pins (325.4 ps) behind SDFHx1 drivers. SDFHx2 to SDFHx4 have the same
# function and pins. The earlier stages keep their list, since their
# routed results are known.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]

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
#
# Extraction orders every wire again, as a tree from its driver, and the
# detailed router reads ordered wires back as shorts and min-area errors
# all over the block (over a million in the stage's first run). Each net is
# therefore extracted on a copy of its wire, and the router's own wire is
# attached again afterwards, without parasitics in the database.
proc annotate_routed {spef_file} {
  set block [ord::get_db_block]
  set originals {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    $wire detach
    [odb::dbWire_create $net] append $wire
    lappend originals $net $wire
  }

  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file delete -force $spef_file
  write_spef $spef_file
  if {![file exists $spef_file]} {
    utl::error FLW 114 "No parasitics were extracted from the routed database."
  }

  foreach {net wire} $originals {
    $wire attach $net
    $net destroyParasitics
  }

  foreach corner_name $::corners {
    read_spef -corner [string tolower $corner_name] $spef_file
  }
}

# Hold delay cells put in by the stage itself. On extracted wires the
# resizer's hold repair backs out every cell it tries in front of the row
# buffer's rd_data port registers (88 endpoints at -13.6 ps at FF, run E2,
# with 114 to 165 ps of setup slack): it compares the driver's slew before,
# from the extracted wire, with the slew after, from the estimate of the
# changed net, and the estimate is the larger. Each endpoint still under
# the margin gets one delay cell in front of its pin, the smallest of HB1 to
# HB4 that meets the margin and leaves its setup slack over the setup
# margin; the next round extracts it with the rest.
proc insert_hold_delays {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {}
  foreach size {1 2 3 4} {
    set master [$db findMaster HB${size}xp67_ASAP7_75t_R]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  if {[llength $masters] == 0} {
    utl::error FLW 139 "No HB delay cells are loaded."
  }
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      dict set ends [get_full_name $pin] 1
    }
  }
  set inserted 0
  set short {}
  foreach end [dict keys $ends] {
    set hold  [get_property [get_pins $end] slack_min]
    set setup [get_property [get_pins $end] slack_max]
    # Pins that the mode leaves unchecked read an infinite slack
    if {![string is double -strict $hold] || ![string is double -strict $setup]
        || abs($hold) > 1e6 || abs($setup) > 1e6 || $hold >= $hold_margin} {
      continue
    }
    if {$setup - $setup_margin < $hold_margin - $hold} {
      if {$hold < 0} {
        lappend short $end
      }
      continue
    }
    # The timer's pin names carry the brackets of bus bits bare, where the
    # database escapes them, so the database's own name lookup misses every
    # register of a bus (706 of the row buffer's endpoints in run F1's
    # first round): the timer's pin is mapped to its instance pin instead.
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 144 "Hold endpoint $end has no instance pin on a net in the database."
    }
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block [lindex $masters 0] "holdfix_${::hold_fix_serial}"]
    set new_net [odb::dbNet_create $block "holdfixnet_${::hold_fix_serial}"]
    if {$inst eq "NULL" || $new_net eq "NULL"} {
      utl::error FLW 145 "No hold delay cell holdfix_${::hold_fix_serial} could be made, the name is taken."
    }
    incr ::hold_fix_serial
    # The cell goes to the endpoint's pin, not to its instance's origin,
    # which for an SRAM lies 20 to 30 um from its data pins: 20 of the row
    # buffer's 708 cells of run F4's first round stood there and took setup
    # into the RAMs' write data to -19.5 ps through the detour.
    set pin_box [$iterm getBBox]
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
    incr inserted
    set index 0
    while {$index < [llength $masters] - 1 && [get_property [get_pins $end] slack_min] < $hold_margin} {
      incr index
      $inst swapMaster [lindex $masters $index]
    }
    # One size down while setup is under its margin
    while {$index > 0 && [get_property [get_pins $end] slack_max] < $setup_margin} {
      incr index -1
      $inst swapMaster [lindex $masters $index]
    }
  }
  utl::info FLW 140 "$inserted hold delay cells inserted, [llength $short] failing endpoints without the setup slack for one ([lrange $short 0 3])."
  return $inserted
}

# Serial numbers go on from those of a database that an earlier ECO run
# left, since a name that exists already makes no instance
set hold_fix_serial 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^holdfix_([0-9]+)$} [$inst getName] -> serial] && $serial >= $hold_fix_serial} {
    set hold_fix_serial [expr {$serial + 1}]
  }
}

proc slew_violations {} {
  return [sta::max_slew_violation_count]
}

proc routed_figures {} {
  set ::setup_before [sta::worst_slack_cmd max]
  set ::hold_before  [sta::worst_slack_cmd min]
  set ::slew_before  [slew_violations]
  set ::clock_before [lindex [clock_slew_nets $::clock_slew_limit] 0]
  return "setup WNS [sta::format_time $::setup_before 1] ps, hold WNS [sta::format_time $::hold_before 1] ps, $::slew_before slew violations, clock pin slew up to [format %.1f $::clock_before] ps"
}

# The global router restarts its overflow iterations each time it drops
# the non-default rule of one clock net, and the tree stage gives such a
# rule to 116 nets of the row buffer. ECO_GRT_KEEP_NDR=0 takes the rule off
# every net whose global route the round does not keep (all but the
# touched nets) for the call, and puts it back after it.
set eco_grt_keep_ndr [expr {[info exists ::env(ECO_GRT_KEEP_NDR)] ? $::env(ECO_GRT_KEEP_NDR) : 1}]
proc eco_global_route {kept} {
  set dropped {}
  if {!$::eco_grt_keep_ndr} {
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && ![dict exists $kept [$net getName]]} {
        $net setNonDefaultRule NULL
        lappend dropped $net $rule
      }
    }
    utl::info FLW 153 "[expr {[llength $dropped] / 2}] nets routed globally without their non-default rule."
  }
  global_route -allow_congestion -congestion_iterations 20 -verbose
  foreach {net rule} $dropped {
    $net setNonDefaultRule $rule
  }
}


# A later round's session starts with global routes of every net. Its
# repair_timing takes a routed design's changed nets to the incremental
# global router, and the guides that the round before it left in the
# database did not serve: the row buffer's second round of run F7, in a
# session of its own, crashed in GlobalRouter::getPinGridPositions from
# repair_timing. Every wire is detached over the call, so that the router
# routes each net afresh and keeps what it has.
if {$eco_round > 1} {
  set parked {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend parked $net $wire
    }
  }
  set_global_routing_layers
  eco_global_route {}
  foreach {net wire} $parked {
    $wire attach $net
  }
  set_routing_layers -signal $min_signal_layer-$top_layer -clock $clock_layers
  utl::info FLW 147 "[expr {[llength $parked] / 2}] routed nets given global routes for the round's repair."
}

annotate_routed $level_dir/5_eco_before.spef

# The constraints are read on the extracted wires, as sign-off reads them.
# Port delays are taken from the register whose clock arrives nearest the
# mean (at_mean_arrival), which is chosen as the constraints are read. Read
# before the wires' parasitics, the row buffer's took a register of
# u_ain_queue's gated branch at 426 ps instead of one at 397 ps, and the
# stage judged ain_crd at +4.9 ps where sign-off read -23.5 ps (run F4).
# With both corners loaded the register nearest the mean at both is taken,
# where sign-off takes each corner's own, so the two may still differ by a
# few ps, within the setup margin.
read_constraints $sdc_file $level_dir/reports/5_eco_constraints.rpt
set_propagated_clock [all_clocks]
report_stage $level_dir/reports/[expr {$eco_round == 1 ? "5_eco_before" : "5_eco_round${eco_round}_before"}].rpt
utl::info FLW 110 "Routed: [routed_figures]."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc place_key {inst} {
  return "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

# Only new and resized cells are legalized. The cells the repair left as
# they were are locked in place, so no wire has to follow a shifted
# neighbour.
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::place_before($name)] && $::place_before($name) eq [place_key $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The repair estimates the nets it changes from their placement, and their
# routes come out different: on the bank of run D1 the new clock buffers'
# nets and the hold cells' wires left hold at -6.7 ps at FF once routed.
# The stage therefore repairs again on the extracted result, up to
# ECO_ROUNDS rounds (2 unless set), while anything is left to repair.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]

# Clock nets between tree buffers that the router took more than 20 um on
# the layers below the clock layers are routed again in the first round,
# on the clock layers. In the row buffer of run E2 nine such nets carried
# 22 to 83 um of M2 and M3; on one of them the wire alone took 43 ps at
# every corner, so the branch behind it came out 27 ps ahead of the mean
# port register at SS and 71 ps after it at FF, and hold at FF failed on
# the rd_data port registers behind it.
proc layer_length {net layers} {
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [lsearch -exact $layers [[$shape getTechLayer] getName]] >= 0} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set low_clock_nets {}
set clock_bottom [lindex [split $clock_layers -] 0]
set below_clock {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $clock_bottom} {
    break
  }
  lappend below_clock [$layer getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [clock_net_loads $net] driven buffers registers macros
  if {$driven && $buffers > 0 && [layer_length $net $below_clock] > 20} {
    lappend low_clock_nets [$net getName]
  }
}
utl::info FLW 142 "[llength $low_clock_nets] clock nets between tree buffers with over 20 um below $clock_bottom: [lrange $low_clock_nets 0 5]."

# Nets that the detailed router left with a violation lose their wires in
# the first round and are routed again with the touched nets. Run R4 ended
# the top with two (an M6 short at the row buffer's west edge and an M3
# spacing at the sensor keep-out) that it held from iteration 9 to 63.
set drc_nets {}
set drc_report $level_dir/reports/5_route_drc.rpt
if {$eco_source eq "5_route" && [file exists $drc_report]} {
  set report [open $drc_report]
  foreach name [regexp -all -inline -- {net:(\S+)} [read $report]] {
    if {![string match net:* $name] && [$block findNet $name] ne "NULL"} {
      dict set drc_nets $name 1
    }
  }
  close $report
  set drc_nets [dict keys $drc_nets]
  utl::info FLW 141 "[llength $drc_nets] nets with a violation in the detailed router's report: [lrange $drc_nets 0 5]."
}

# A round is kept only if its routed figures are better than the best
# before it, by the sum of the setup and hold misses in ps plus 2 ps a slew
# pin and the clock pin slew over its limit. On the row buffer, second
# rounds whose repair was judged on placement estimates of the changed nets
# made setup worse once routed: -20.9 to -83.8 ps in run E2, -20.0 to
# -99.8 ps in run E4. The stage then ends on the best round's database.
# The routed source stands as round 0 unless the router left violations; a
# later round's session starts from the round before it as the best.
proc routed_penalty {} {
  return [expr {max(0.0, -$::setup_before * 1e12) + max(0.0, -$::hold_before * 1e12)
                + 2.0 * $::slew_before + max(0.0, $::clock_before - $::clock_slew_limit)}]
}
proc misses_left {} {
  return [expr {$::setup_before < 0 || $::hold_before < 0 || $::slew_before > 0 || $::clock_before > $::clock_slew_limit}]
}
set best_round [expr {$eco_round - 1}]
set best_penalty [expr {[llength $drc_nets] > 0 ? 1e30 : [routed_penalty]}]
set best_figures [routed_figures]
set next_marker $level_dir/5_eco.next
file delete -force $next_marker
if {$eco_round == 1} {
  file delete -force {*}[glob -nocomplain $level_dir/5_eco_round*.odb]
}

# One round in this session: the stage's rule starts the next one in a new
# session while this one leaves the marker 5_eco.next
set rounds_run 0
for {set round $eco_round} {$round <= min($eco_round, $eco_rounds)} {incr round} {
  if {!([misses_left] || ($round == 1 && [llength $drc_nets] + [llength $low_clock_nets] > 0))} {
    break
  }
  incr rounds_run
  utl::info FLW 134 "Round $round of at most $eco_rounds."
  array unset place_before
  array unset pins_before
  array set place_before {}
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) [place_key $inst]
  }
  array set pins_before {}
  set routed_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins_before([$net getName]) [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set routed_before [$net getName] 1
    }
  }

  # The repair runs without the incremental global router. Started on the
  # routed database, the router holds no route for a net with a wire, and
  # the repair stopped on the row buffer with GRT-0703 (a pin that no route
  # reaches) and RSZ-0074 (a tree from global routes that reaches 1 of 10
  # pins) whenever it buffered or sized on such a net. The touched nets are
  # routed globally once the repair is done.
  #
  # The clock nets that the slew repair changed lose their wires here, as
  # they are routed again anyway. Their extracted values would still carry
  # the old wire to the moved sinks, so the block is extracted again and
  # they, like the new nets, are estimated from the placement. The new
  # clock buffers stand at their sinks' centre, which may lie on an SRAM,
  # and are legalized first.
  # Port registers first, on the extracted clock tree: in the first round,
  # delay buffers in front of branches whose port registers all lie early,
  # where the level asks for it (clock_repair.tcl), each pass judged on the
  # block extracted again; then single registers. In the first round also
  # the clock nets to be taken up to the clock layers.
  set clock_nets {}
  if {$round == 1 && [info exists settings($level,eco_port_branch_balance)]} {
    set clock_nets [balance_port_branches {*}$settings($level,eco_port_branch_balance) \
      [list annotate_routed $level_dir/5_eco_branch.spef]]
    utl::info FLW 152 "$::port_branch_buffers delay buffers in front of early port register branches."
  }
  foreach name [repair_port_skew $port_skew_limit $port_skew_guard $port_skew_reach] {
    if {[lsearch -exact $clock_nets $name] < 0} {
      lappend clock_nets $name
    }
  }
  if {$round == 1} {
    foreach name $low_clock_nets {
      if {[lsearch -exact $clock_nets $name] < 0} {
        lappend clock_nets $name
      }
    }
  }
  foreach name [repair_clock_slew $clock_slew_limit] {
    if {[lsearch -exact $clock_nets $name] < 0} {
      lappend clock_nets $name
    }
  }
  if {[llength $clock_nets] > 0} {
    legalize_changed
    foreach name $clock_nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    annotate_routed $level_dir/5_eco_clock.spef
    utl::info FLW 133 "[llength $clock_nets] clock nets changed, clock pin slew now up to [format %.1f [lindex [clock_slew_nets $clock_slew_limit] 0]] ps in the estimate."
  }
  if {[llength [info procs level_eco_repair]] > 0} {
    level_eco_repair
  }
  repair_stage_timing

  # repair_timing sets a routed design's parasitics source to detailed
  # routing, and a later repair_design then built trees from global routes
  # that the nets of the delay cells below do not have (signal 11 in
  # GlobalRouter::getPinGridPositions, bank, a second round's session).
  # Those repairs estimate changed nets from their placement.
  est::set_parasitics_src placement
  insert_hold_delays $hold_margin $setup_margin
  set held {}
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] > 0} {
      unset_case_analysis [get_ports $port]
      lappend held $port
    }
  }
  insert_hold_delays $shift_hold_margin $setup_margin
  foreach port $held {
    set_case_analysis 0 [get_ports $port]
  }

  # Hold repair comes last in the round, and nothing repairs the slew that
  # a delay cell in front of a wide net may leave. Run F5's top ended its
  # ECO stage with 67 slew pins, and sign-off counted 66, worst 435.5 ps on
  # the disp_desc_q scan enables, which share one net; placed in the
  # scratch top of run K1 that net read 101 ps behind a BUFx16f. What
  # slowed it in F5 was not traced, and
  # the design rules are repaired once more here.
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  legalize_changed
  check_legal_placement

  # Touched nets: those of new, moved and resized cells, and every net
  # whose pins changed
  set touched {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && $place_before($name) eq [place_key $inst]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
      dict set touched $name 1
    }
  }

  if {$round == 1} {
    foreach name [concat $drc_nets $low_clock_nets] {
      dict set touched $name 1
    }
  }

  # Global routing for the touched nets. The wires of untouched nets are
  # detached over the call and attached again after it, so that the router
  # can neither remove nor reroute them; it then routes every net, and only
  # the touched nets, whose wires are removed here, take its routes to the
  # detailed router.
  # Nets that lost their wires in the repair without a change of their own
  # are routed again with the touched nets
  set unwired {}
  foreach name [dict keys $routed_before] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name] && [$net getWire] eq "NULL"} {
      dict set touched $name 1
      lappend unwired $name
    }
  }
  if {[llength $unwired] > 0} {
    utl::warn FLW 148 "[llength $unwired] nets lost their wires in the repair and are routed again: [lrange $unwired 0 4]."
  }

  set parked {}
  set gone 0
  foreach name [dict keys $routed_before] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr gone
    } elseif {![dict exists $touched $name]} {
      set wire [$net getWire]
      $wire detach
      lappend parked $net $wire
    }
  }
  set_global_routing_layers
  eco_global_route $touched
  foreach {net wire} $parked {
    $wire attach $net
  }
  set_routing_layers -signal $min_signal_layer-$top_layer -clock $clock_layers
  # Guides that stray far beyond their pins are replaced where GUIDE_REACH
  # is set (guides.tcl)
  confine_guides $guide_reach

  set removed_by_router 0
  set removed_here 0
  set new_nets 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {![dict exists $routed_before $name]} {
      incr new_nets
    } elseif {[$net getWire] eq "NULL"} {
      incr removed_by_router
    } else {
      odb::dbWire_destroy [$net getWire]
      incr removed_here
    }
  }
  utl::info FLW 111 "[dict size $touched] nets touched by the repair ($moved new, moved or resized cells): $removed_by_router wires removed by the global router, $removed_here here, $new_nets nets without a wire before."

  # Every touched net without a wire, no other net changed
  set kept 0
  set lost {}
  foreach name [dict keys $routed_before] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend lost $name
    } else {
      incr kept
    }
  }
  set wired {}
  foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      lappend wired $name
    }
  }
  if {[llength $lost] > 0 || [llength $wired] > 0} {
    utl::error FLW 115 "[llength $lost] untouched nets lost their wires ([lrange $lost 0 4]) and [llength $wired] touched nets kept theirs ([lrange $wired 0 4])."
  }
  utl::info FLW 116 "$kept of [dict size $routed_before] routed nets keep their wires, $gone were removed by the repair."

  # The router's first three iterations read every kept wire, in windows of
  # 7 gcells that start at gcell 0, -2 and -5. An M2 wire that the first
  # route split on a window edge inside a pin's M2 bar (flop D, SI and SE
  # pins) ties the pin to the windows on both sides, and where all the pin's
  # access points lie on one side the router stops with DRT-1231. The wires
  # of such nets are removed, so they are routed again.
  set grid_x [[$block getGCellGrid] getGridX]
  set edges {}
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    if {$i % 7 in {0 2 5}} {
      lappend edges [lindex $grid_x $i]
    }
  }
  set split_pins {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name [dict keys $routed_before] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name]} {
      continue
    }
    set ends {}
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
          foreach x [list [$shape xMin] [$shape xMax]] {
            if {[lsearch -exact -integer $edges $x] >= 0} {
              lappend ends [list $x [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
          }
        }
      }
    }
    if {[llength $ends] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        set x [lindex [$point getPoint] 0]
        if {[[$iterm getInst] getOrient] in {MY R180}} {
          set x [expr {[$box xMax] - $x}]
        } else {
          set x [expr {[$box xMin] + $x}]
        }
        lappend access $x
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer bar
        if {[$layer getName] ne "M2"} {
          continue
        }
        foreach end $ends {
          lassign $end x y
          if {$x < [$bar xMin] || $x > [$bar xMax] || $y < [$bar yMin] || $y > [$bar yMax]} {
            continue
          }
          if {[llength $access] == 0 || [tcl::mathfunc::min {*}$access] > $x || [tcl::mathfunc::max {*}$access] < $x} {
            dict set split_pins [$iterm getName] $name
          }
        }
      }
    }
  }
  foreach pin [dict keys $split_pins] {
    set net [$block findNet [dict get $split_pins $pin]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] 1
    utl::info FLW 121 "Wire of [$net getName] removed, it ends on a window edge inside $pin away from the pin's access points."
  }

  # Existing wires count as initial routing, which the router leaves in
  # place in its first three iterations, so it routes only the nets without
  # wires. Should it still stop with DRT-1231 on a kept wire, the wires of
  # the nets it names are removed as well and the route is run again. The
  # router keeps its own copy of the design after the error, so pin_access
  # reads the design afresh and the next attempt uses its access points.
  set attempt 1
  set access_args {}
  set unreachable 0
  while {[catch {tee -variable route_log [list detailed_route {*}$access_args \
      -output_drc $level_dir/reports/5_eco_drc.rpt \
      -save_guide_updates \
      -verbose 1]} message]} {
    set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt >= 6} {
      error $message
    }
    foreach {line pin} $pins {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$block findBTerm $pin]
      }
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
      if {$net eq "NULL"} {
        error $message
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unreachable
      }
      dict set touched [$net getName] 1
      utl::warn FLW 117 "Attempt $attempt: no access point for $pin in its window, wire of [$net getName] removed."
    }
    incr attempt
    pin_access
    set access_args -no_pin_access
  }

  set violations [detailed_route_num_drvs]
  set open {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  utl::info FLW 118 "Routing ended after $attempt attempts ($unreachable more wires removed) with $violations violations and [llength $open] touched nets without a wire."
  if {$violations > 0 || [llength $open] > 0} {
    utl::error FLW 119 "The repaired design is not routed clean, see $level_dir/reports/5_eco_drc.rpt."
  }

  annotate_routed $level_dir/5_eco_after.spef
  utl::info FLW 135 "After round $round: [routed_figures]."
  set penalty [routed_penalty]
  if {$penalty >= $best_penalty} {
    utl::warn FLW 143 "Round $round is set aside: its misses count [format %.1f $penalty] against [format %.1f $best_penalty] after round $best_round."
    break
  }
  set best_round $round
  set best_penalty $penalty
  set best_figures [routed_figures]
  write_db $level_dir/5_eco_round$round.odb
  report_stage $level_dir/reports/5_eco_round$round.rpt
  if {$round < $eco_rounds && [misses_left]} {
    set marker [open $next_marker w]
    puts $marker [expr {$round + 1}]
    close $marker
    utl::info FLW 146 "Round [expr {$round + 1}] follows in a session of its own."
    exit 0
  }
}
if {$rounds_run == 0} {
  utl::info FLW 112 "Nothing to repair."
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

if {$rounds_run > 0 && $best_round == 0} {
  # Every round was set aside: the routed source stands
  file copy -force $level_dir/$eco_source.odb $level_dir/5_eco.odb.part
  file rename -force $level_dir/5_eco.odb.part $level_dir/5_eco.odb
  file copy -force $level_dir/reports/5_eco_before.rpt $level_dir/reports/5_eco.rpt
  utl::info FLW 113 "After the repair (no round kept of $rounds_run run): the routed database stands."
} elseif {$best_round == 0} {
  write_db $level_dir/5_eco.odb.part
  file rename -force $level_dir/5_eco.odb.part $level_dir/5_eco.odb
  report_stage $level_dir/reports/5_eco.rpt
  utl::info FLW 113 "After the repair (nothing to repair): [routed_figures]."
} else {
  file copy -force $level_dir/5_eco_round$best_round.odb $level_dir/5_eco.odb.part
  file rename -force $level_dir/5_eco.odb.part $level_dir/5_eco.odb
  file copy -force $level_dir/reports/5_eco_round$best_round.rpt $level_dir/reports/5_eco.rpt
  utl::info FLW 113 "After the repair (round $best_round kept of $rounds_run run): $best_figures."
}
