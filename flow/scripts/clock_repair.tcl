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
    set inst [odb::dbInst_create $block $master $buffer_name]
    lassign [group_center $group] gx gy
    $inst setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block $net_name]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $new_net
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
