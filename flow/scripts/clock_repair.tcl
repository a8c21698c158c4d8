# ============================================================================
# clock_repair.tcl : Clock pin slew repair on the routed database
# ============================================================================

# On the routed partitions of run D1 a few clock nets came out with clock
# pin slews of 80 to 205 ps at TT against the 60 ps rule. Most of them are
# leaf nets that also carry an SRAM clock pin: the tree stage hangs each
# SRAM on the leaf net of its nearest flop after the tree is built, and the
# SRAM's clock pin loads 25 fF, against about 0.5 fF for a flop. A bank leaf
# of 12 flops and one SRAM on a BUFx8 slewed 111 ps at SS. The others are
# a first-level net of the row buffer's write-data clock that drives one
# flop directly among 13 buffers, and two gated row-queue nets of the same
# kind.
#
# Each register sink of such a net is moved to a new buffer, driven from
# the driver's own input net, so that it keeps the same number of buffers
# from the root. An SRAM clock pin gets a buffer of its own, a BUFx16f.
# Flops are cut into groups of at most clock_group_sinks, no wider than
# clock_group_um, by halving along the longer side, each on a buffer of the
# driver's type. Where the net drives other clock buffers, all of its
# registers move; otherwise the group of flops nearest the driver stays.
#
set clock_slew_limit  [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 70}]
set clock_group_sinks 8
set clock_group_um    16
set clock_macro_buffer BUFx16f_ASAP7_75t_L
# New buffers and nets are numbered across calls, so that a later round
# does not reuse a name
set clock_fix_serial 0

proc clock_sink_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp -nocase {clk$} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0
  }
  return [expr {[get_property $pin slew_max] / 1.0}]
}

# Worst clock pin slew (ps) and the nets with a pin over the limit
proc clock_slew_nets {limit} {
  set worst 0
  set nets {}
  foreach iterm [clock_sink_pins] {
    set slew [pin_slew $iterm]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $limit} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [list $worst [dict keys $nets]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Halve a list of {iterm x y} along its longer side until every group fits
proc split_sinks {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $dx + $dy <= $max_span} {
    return [list $sinks]
  }
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc group_center {group} {
  set sx 0
  set sy 0
  foreach sink $group {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

# A buffer that drives nothing: the tree builder's dummy loads
proc dummy_load {inst} {
  set out [$inst findITerm Y]
  return [expr {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getITermCount] < 2}]
}

# The leaf nets below a clock net: nets reached through its clock buffers
# that drive no further buffer
proc clock_leaves_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set below {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![dummy_load $inst]} {
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $below] == 0} {
      if {$current ne $net} {
        lappend leaves $current
      }
    } else {
      lappend queue {*}$below
    }
  }
  return $leaves
}

# A clock buffer of the given master centred on (x, y), placed, driving a
# new clock net; returns the buffer and the net
proc place_clock_buffer {master buffer_name net_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $buffer_name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Moves the sinks of one clock net to new buffers: its flops and SRAMs
# (what = all), its flops only (flops) or its SRAMs only (macros); returns
# the names of the nets that changed: the net and the net that drives its
# buffer
#
# With to_leaves set, the flops of a net that drives other clock buffers
# join the nearest leaf net below it instead, so that they are clocked like
# the leaves beside them: in the row buffer's round 1 of run E2, a flop
# moved from a first-level net to a buffer of its own came out 86 ps ahead
# of the mean port register arrival.
proc rehang_clock_sinks {net {what all} {to_leaves 0}} {
  set block [ord::get_db_block]
  set span [expr {int($::clock_group_um * [$block getDbUnitsPerMicron])}]
  set name [$net getName]
  set driver NULL
  set registers {}
  set macros {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      if {![dummy_load [$iterm getInst]]} {
        incr buffers
      }
    } else {
      lassign [iterm_xy $iterm] x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        if {$what ne "flops"} {
          lappend macros [list [list $iterm $x $y]]
        }
      } elseif {$what ne "macros"} {
        lappend registers [list $iterm $x $y]
      }
    }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 131 "Clock net $name is not driven by a buffer, left as it is."
    return {}
  }
  set driver_inst [$driver getInst]
  set parent [[$driver_inst findITerm A] getNet]
  set groups {}
  if {[llength $registers] > 0} {
    set groups [split_sinks $registers $::clock_group_sinks $span]
  }

  # The group nearest the driver stays on a net without buffer sinks
  if {$buffers == 0} {
    lassign [iterm_xy $driver] dx dy
    set keep 0
    set best {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [group_center [lindex $groups $i]] gx gy
      set dist [expr {abs($gx - $dx) + abs($gy - $dy)}]
      if {$best eq {} || $dist < $best} {
        set best $dist
        set keep $i
      }
    }
    set groups [lreplace $groups $keep $keep]
  }
  set macro_master [[ord::get_db] findMaster $::clock_macro_buffer]

  if {$to_leaves && $buffers > 0 && [llength $registers] > 0} {
    set leaves [clock_leaves_below $net]
    set joined {}
    foreach sink $registers {
      lassign $sink iterm x y
      set best NULL
      set best_dist {}
      foreach leaf $leaves {
        foreach other [$leaf getITerms] {
          if {[$other isOutputSignal]} {
            lassign [iterm_xy $other] lx ly
            set dist [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best_dist eq {} || $dist < $best_dist} {
              set best $leaf
              set best_dist $dist
            }
          }
        }
      }
      if {$best ne "NULL"} {
        $iterm disconnect
        $iterm connect $best
        dict set joined [$best getName] 1
      }
    }
    set groups {}
    utl::info FLW 136 "Clock net $name: [llength $registers] flops joined [dict size $joined] leaf nets below it."
    if {[llength $macros] == 0} {
      return [concat [list $name] [dict keys $joined]]
    }
  }

  set index 0
  foreach group [concat $groups $macros] {
    set master [expr {$index < [llength $groups] ? [$driver_inst getMaster] : $macro_master}]
    set buffer_name "clkfix_${::clock_fix_serial}_[$driver_inst getName]"
    set net_name "clkfixnet_${::clock_fix_serial}_$name"
    incr ::clock_fix_serial
    incr index
    lassign [group_center $group] gx gy
    lassign [place_clock_buffer $master $buffer_name $net_name $gx $gy] inst new_net
    [$inst findITerm A] connect $parent
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  utl::info FLW 132 "Clock net $name: [llength $registers] flops, [llength $macros] SRAMs and $buffers buffers on [[$driver_inst getMaster] getName], [llength $groups] groups of flops and [llength $macros] SRAMs moved to new buffers."
  if {[llength $groups] + [llength $macros] == 0} {
    return {}
  }
  set changed [list $name [$parent getName]]
  if {[info exists joined]} {
    lappend changed {*}[dict keys $joined]
  }
  return $changed
}

# Every clock net with a pin over the limit; returns the nets that changed
proc repair_clock_slew {limit} {
  set block [ord::get_db_block]
  lassign [clock_slew_nets $limit] worst nets
  utl::info FLW 130 "Clock pin slew up to [format %.1f $worst] ps, [llength $nets] clock nets with a pin over $limit ps."
  set changed {}
  foreach name $nets {
    foreach other [rehang_clock_sinks [$block findNet $name] all 1] {
      dict set changed $other 1
    }
  }
  return [dict keys $changed]
}

# Loads of a net: whether a buffer drives it, and how many clock buffers
# (dummy loads aside), flop clock pins and SRAM clock pins it drives
proc clock_net_loads {net} {
  set driven 0
  set buffers 0
  set registers 0
  set macros 0
  if {[$net isSpecial]} {
    return [list 0 0 0 0]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driven [regexp {^BUF} [$master getName]]
    } elseif {[regexp {^BUF} [$master getName]]} {
      if {![dummy_load [$iterm getInst]]} {
        incr buffers
      }
    } elseif {[regexp -nocase {clk$} [[$iterm getMTerm] getName]]} {
      if {[$master isBlock]} {
        incr macros
      } else {
        incr registers
      }
    }
  }
  return [list $driven $buffers $registers $macros]
}

# The tree builder leaves some registers on the nets between its buffers.
# The global router counts such a net as a leaf net and takes it on the
# signal layers: at the top, a branch with one port flop on it went down
# the west channel on M2 and M3 with 200 ps of slew at its four leaf
# buffers, which came out 60 ps after the mean. Every register of a net
# that also drives clock buffers is moved to buffers of its own, one level
# down like the leaf buffers beside it, so that the net keeps to the clock
# layers. The tree builder's dummy loads count as no buffer, and the
# partitions' clock pins stay where they are. Returns the number of nets
# changed.
proc isolate_clock_registers {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    lassign [clock_net_loads $net] driven buffers registers macros
    if {$driven && $buffers > 0 && $registers > 0} {
      lappend nets $net
    }
  }
  foreach net $nets {
    rehang_clock_sinks $net flops
  }
  return [llength $nets]
}

# Each SRAM clock pin that the tree stage hung on a flop's leaf net gets a
# buffer of its own beside the leaf buffer, so that the leaf does not carry
# the SRAM's 25 fF. Returns the number of SRAM clock pins moved.
proc isolate_macro_clock_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    lassign [clock_net_loads $net] driven buffers registers macros
    if {$driven && $macros > 0} {
      dict set nets [$net getName] $macros
    }
  }
  set moved 0
  dict for {name count} $nets {
    rehang_clock_sinks [[ord::get_db_block] findNet $name] macros
    incr moved $count
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------

# Port registers: the registers that a data port reaches through logic,
# forward from an input and backward from an output, as sign-off's clock
# check counts them. Clock, reset, scan and test ports are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {clk|scan|test|rst|reset} [$bterm getName]]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] current depth
      set queue [lrange $queue 1 end]
      if {$depth > 10} {
        continue
      }
      foreach iterm [$current getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
          if {!$input || [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        set key "$input [$inst getName]"
        if {[dict exists $seen $key]} {
          continue
        }
        dict set seen $key 1
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend queue [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc clock_arrival {inst_name} {
  set pin [get_pins -quiet $inst_name/CLK]
  if {$pin eq ""} {
    return {}
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return {}
  }
  return $arrival
}

# Arrival (ps) at a leaf net's registers: the first flop clock pin on it
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return [clock_arrival [[$iterm getInst] getName]]
    }
  }
  return {}
}

# A port register clocked further than limit - guard from the mean of all
# port registers joins the leaf net that comes nearest the mean, among the
# leaves below its net's parent and grandparent (through buffers only, so
# it stays behind the same clock gate) that lie within reach_um, at most
# four to a leaf. In round 1
# of run E2 the row buffer's u_wdat.wd_data[81] left a first-level net for
# a buffer of its own and was clocked 85.8 ps ahead of the mean at SS; no
# slew rule moves it back. Returns the nets that changed.
proc repair_port_skew {limit guard reach_um} {
  set block [ord::get_db_block]
  set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
  set arrivals {}
  set sum 0.0
  foreach name [port_registers] {
    set arrival [clock_arrival $name]
    if {$arrival ne {}} {
      dict set arrivals $name $arrival
      set sum [expr {$sum + $arrival}]
    }
  }
  if {[dict size $arrivals] == 0} {
    return {}
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set window [expr {$limit - $guard}]
  set changed {}
  set moved 0
  set left {}
  # At most four registers join any one leaf, so that no leaf grows much
  set joined {}
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) <= $window} {
      continue
    }
    set inst  [$block findInst $name]
    set clock [$inst findITerm CLK]
    set net   [$clock getNet]
    lassign [iterm_xy $clock] x y
    # Up through buffers to the grandparent
    set ancestors {}
    set current $net
    for {set level 0} {$level < 2} {incr level} {
      set driver NULL
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set current [[[$driver getInst] findITerm A] getNet]
      lappend ancestors $current
    }
    set best NULL
    set best_cost {}
    foreach ancestor $ancestors {
      foreach leaf [clock_leaves_below $ancestor] {
        if {$leaf eq $net || ([dict exists $joined [$leaf getName]] && [dict get $joined [$leaf getName]] >= 4)} {
          continue
        }
        set leaf_arrival [leaf_arrival $leaf]
        if {$leaf_arrival eq {} || abs($leaf_arrival - $mean) > $window - $guard} {
          continue
        }
        foreach iterm [$leaf getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [iterm_xy $iterm] lx ly
            set dist [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$dist <= $reach && ($best_cost eq {} || $dist < $best_cost)} {
              set best $leaf
              set best_cost $dist
            }
          }
        }
      }
    }
    if {$best eq "NULL"} {
      lappend left $name
      continue
    }
    $clock disconnect
    $clock connect $best
    dict incr joined [$best getName]
    incr moved
    dict set changed [$net getName] 1
    dict set changed [$best getName] 1
    utl::info FLW 137 [format "Port register %s clocked %+.1f ps from the mean joins %s (%+.1f ps)." \
      $name [expr {$arrival - $mean}] [$best getName] [expr {[leaf_arrival $best] - $mean}]]
    # A buffer left driving nothing goes with its net
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
          set parent [[$buffer findITerm A] getNet]
          dict set changed [$parent getName] 1
          dict unset changed [$net getName]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          break
        }
      }
    }
  }
  utl::info FLW 138 [format "Port registers: %d, mean clock arrival %.1f ps, %d moved to leaf nets nearer the mean, %d beyond %.1f ps left (%s)." \
    [dict size $arrivals] $mean $moved [llength $left] $window [lrange $left 0 3]]
  return [dict keys $changed]
}

# ----------------------------------------------------------------------------
# Port register balance by branch
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period
# (58.8 ps) of the mean clock arrival of all such registers. The tree
# builder balances each branch behind a clock gate on its own, and in the
# row buffer's placement estimate the branch of u_wdat.u_data_gate came 30
# to 57 ps ahead of the mean and the latest port registers 51 ps after it,
# and routing took the write data to 67 ps ahead. A branch whose port
# registers all lie more than span ps ahead of the latest one gets a delay
# buffer in front of its driver, a clock gate or a tree buffer, one a pass,
# as long as another step ps would keep its own latest port register at
# least guard ps ahead of the latest one. Branches are tried from the root
# down, and none below a branch that takes a buffer in the same pass. The
# latest arrival is taken once, so that the branches are raised towards
# it and do not follow the mean as it moves. After each pass the command
# refresh updates the parasitics. Returns the clock nets that changed, and
# leaves the number of buffers added in ::port_branch_buffers.

# The input clock pin of a tree buffer or clock gate, or NULL
proc clock_node_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# The tree buffers and clock gates above a register, from its own driver up
proc clock_ancestors {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $chain] < 32} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [clock_node_input $driver]
    if {$input eq "NULL"} {
      break
    }
    lappend chain $driver
    set net [$input getNet]
  }
  return $chain
}

# Port register clock arrivals (ps), by instance name
proc port_arrivals {registers} {
  set arrivals {}
  foreach name $registers {
    set arrival [clock_arrival $name]
    if {$arrival ne {}} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc balance_port_branches {span guard step max_passes buffer_cell {refresh {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set registers [port_registers]
  set arrivals [port_arrivals $registers]
  set ::port_branch_buffers 0
  set changed {}
  if {[dict size $arrivals] == 0} {
    return {}
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    if {$pass > 1} {
      set arrivals [port_arrivals $registers]
    }

    # Earliest and latest port register below each branch (ps before the
    # latest of all), its depth from the root and the branches above it
    set nodes {}
    dict for {name arrival} $arrivals {
      set offset [expr {$arrival - $latest}]
      set chain [clock_ancestors [$block findInst $name]]
      set count [llength $chain]
      for {set i 0} {$i < $count} {incr i} {
        set key [[lindex $chain $i] getName]
        if {[dict exists $nodes $key]} {
          lassign [dict get $nodes $key] depth lo hi above
          dict set nodes $key [list $depth [expr {min($lo, $offset)}] [expr {max($hi, $offset)}] $above]
        } else {
          set above {}
          foreach upper [lrange $chain [expr {$i + 1}] end] {
            lappend above [$upper getName]
          }
          dict set nodes $key [list [expr {$count - 1 - $i}] $offset $offset $above]
        }
      }
    }

    set order {}
    dict for {key record} $nodes {
      lappend order [list [lindex $record 0] $key]
    }
    set chosen {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
      set key [lindex $entry 1]
      lassign [dict get $nodes $key] depth lo hi above
      if {$lo >= -$span || $hi + $step > -$guard} {
        continue
      }
      set covered 0
      foreach upper $above {
        if {[dict exists $chosen $upper]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        dict set chosen $key [list $lo $hi]
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }

    dict for {key span_now} $chosen {
      set node  [$block findInst $key]
      set input [clock_node_input $node]
      set net   [$input getNet]
      # The serial starts at 0 in each session, and the clock tree stage
      # leaves names of this kind in the database
      while {[$block findInst "clkdelay_${::clock_fix_serial}_$key"] ne "NULL"
             || [$block findNet "clkdelaynet_${::clock_fix_serial}_$key"] ne "NULL"} {
        incr ::clock_fix_serial
      }
      set buffer_name "clkdelay_${::clock_fix_serial}_$key"
      set net_name    "clkdelaynet_${::clock_fix_serial}_$key"
      incr ::clock_fix_serial
      lassign [iterm_xy $input] x y
      lassign [place_clock_buffer $master $buffer_name $net_name $x $y] buffer new_net
      $input disconnect
      [$buffer findITerm A] connect $net
      $input connect $new_net
      incr ::port_branch_buffers
      dict set changed [$net getName] 1
      dict set changed $net_name 1
      utl::info FLW 150 [format "Pass %d: branch of %s, port registers %.1f to %.1f ps before the latest (%.1f ps), takes a delay buffer." \
        $pass $key [expr {-[lindex $span_now 0]}] [expr {-[lindex $span_now 1]}] $latest]
    }
    uplevel #0 $refresh
  }
  return [dict keys $changed]
}
