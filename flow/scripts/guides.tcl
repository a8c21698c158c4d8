# ============================================================================
# guides.tcl : Guides of the detailed router kept near each net's pins
# ============================================================================

# The global router's overflow iterations send some nets on detours far
# beyond their pins, and the detailed router follows the guides. On the row
# buffer, whose logic lies in two strips on either side of its SRAM row,
# the guides of about 700 nets reach more than 5 um beyond the box of their
# pins and up to 90 um, with or without overflow left; a flop 29 um from the
# buffer that it drives was joined to it by 48.3 fF of wire that ran over
# most of the block's height, and the buffer's input saw 815.8 ps of slew
# at SS.
#
# confine_guides gives every net whose guides reach more than reach um
# beyond the box of its pins guides over that box widened by reach on each
# side, on each layer that it may use, and on the layers below them at its
# pins' gcells, as the global router gives them. A clock net gets the box
# on the level's clock layers. The detailed router then routes the net
# within reach of its pins' box. The margin spreads the nets that run
# between the row buffer's two strips: with one gcell (0.57 um) the
# detailed router crowded them into columns a few um wide and left 7,062
# violations after five iterations, 5,300 of them in one 20 by 20 um
# window. It reads ::min_signal_layer, ::clock_layers and the level's top
# layer.

# Detour allowed beyond a net's pins' box, in um, from GUIDE_REACH. Without
# it the guides stay as the global router gives them: no level sets it,
# since no layout with confined guides has yet been routed clean (run F13).
set guide_reach [expr {[info exists ::env(GUIDE_REACH)] ? $::env(GUIDE_REACH) : ""}]

proc confine_guides {reach} {
  if {$reach eq ""} {
    utl::info FLW 155 "Guides as the global router gives them (GUIDE_REACH unset)."
    return 0
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set die [$block getDieArea]
  # Margin in whole gcells, so that the new guides stay within reach of the
  # pins' box after it is put on the grid
  set margin_x [expr {max(1, $limit / ([lindex $grid_x 1] - [lindex $grid_x 0]) - 1)}]
  set margin_y [expr {max(1, $limit / ([lindex $grid_y 1] - [lindex $grid_y 0]) - 1)}]
  set signal_first [[$tech findLayer $::min_signal_layer] getRoutingLevel]
  set signal_last [[$tech findLayer $::settings($::level,top_layer)] getRoutingLevel]
  lassign [split $::clock_layers -] clock_bottom clock_top
  set clock_first [[$tech findLayer $clock_bottom] getRoutingLevel]
  set clock_last [[$tech findLayer $clock_top] getRoutingLevel]
  set confined 0
  set clocks 0
  set excess 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    if {[llength $boxes] < 2} {
      continue
    }
    set pins {}
    foreach box $boxes {
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    set beyond 0
    foreach guide $guides {
      set box [$guide getBox]
      set beyond [expr {max($beyond, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
    }
    if {$beyond <= $limit} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set first $clock_first
      set last $clock_last
      incr clocks
    } else {
      set first $signal_first
      set last $signal_last
    }
    set excess [expr {max($excess, $beyond)}]
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    # Pins' box on the gcell grid, reach wider on each side
    lassign [gcell_span $grid_x $x0 $x1 [$die xMin] [$die xMax] $margin_x] gx0 gx1
    lassign [gcell_span $grid_y $y0 $y1 [$die yMin] [$die yMax] $margin_y] gy0 gy1
    for {set level $first} {$level <= $last} {incr level} {
      set layer [$tech findRoutingLayer $level]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
    }
    set done {}
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      lassign [gcell_span $grid_x $px0 $px1 [$die xMin] [$die xMax] 0] cx0 cx1
      lassign [gcell_span $grid_y $py0 $py1 [$die yMin] [$die yMax] 0] cy0 cy1
      if {[lsearch -exact $done "$cx0 $cy0 $cx1 $cy1"] >= 0} {
        continue
      }
      lappend done "$cx0 $cy0 $cx1 $cy1"
      for {set level 1} {$level < $first} {incr level} {
        set layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $cx0 $cy0 $cx1 $cy1] 0
      }
    }
    incr confined
  }
  utl::info FLW 154 "$confined nets ($clocks of them clock nets) given guides over their pins' box, their global routes reached up to [format %.1f [expr {double($excess) / $dbu}]] um beyond it."
  return $confined
}

# Gcell boundaries around lo..hi, widened by extra gcells on each side and
# kept inside the die
proc gcell_span {grid lo hi die_lo die_hi extra} {
  set count [llength $grid]
  set first 0
  while {$first + 1 < $count && [lindex $grid [expr {$first + 1}]] <= $lo} {
    incr first
  }
  set last $first
  while {$last < $count && [lindex $grid $last] < $hi} {
    incr last
  }
  set first [expr {max(0, $first - $extra)}]
  set last [expr {$last + $extra}]
  set start [lindex $grid $first]
  set end [expr {$last < $count ? [lindex $grid $last] : $die_hi}]
  return [list [expr {max($die_lo, $start)}] [expr {min($die_hi, $end)}]]
}
