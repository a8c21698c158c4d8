# ============================================================================
# geometry.tcl : Area left to cells beside the macros
# ============================================================================

# Area of the union of rectangles {left bottom right top}, clipped to a box
proc union_area {rectangles clip} {
  lassign $clip clip_left clip_bottom clip_right clip_top
  set xs [list $clip_left $clip_right]
  set ys [list $clip_bottom $clip_top]
  set boxes {}
  foreach rectangle $rectangles {
    lassign $rectangle left bottom right top
    set left   [expr {max($left, $clip_left)}]
    set bottom [expr {max($bottom, $clip_bottom)}]
    set right  [expr {min($right, $clip_right)}]
    set top    [expr {min($top, $clip_top)}]
    if {$left < $right && $bottom < $top} {
      lappend boxes [list $left $bottom $right $top]
      lappend xs $left $right
      lappend ys $bottom $top
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]

  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Area of the core that the macros and their halos take, in um2
proc macro_keepout_area {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rectangles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lappend rectangles [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
                             [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
  }
  set clip [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [expr {[union_area $rectangles $clip] / double($dbu) / $dbu}]
}

# The flops behind a port: those at the fewest levels of logic from the pin,
# up to eight, and the cells on the way. Port, repair and hold buffers count
# as no level, since repair adds them after the flops have been placed. The
# placement stage pulls these flops to the pin and the floorplan check reads
# the nearest of them. With a search of its own, the placement of run T5
# pulled the array skid's read pointer, the first flop found, while the
# check read the skid's count flops behind the same OR gate, 17.3 um from
# arr_out_ready's pin.
proc port_flops {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets  [list [$bterm getNet]]
  set seen  {}
  set cells {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next  {}
    set flops {}
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          if {[lsearch -exact $flops $inst] < 0} {
            lappend flops $inst
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^(ICG|TIE)} $master]} {
          continue
        }
        set buffer [regexp {^(BUF|HB)} $master]
        if {[lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"
              && ![[$other getNet] isSpecial]} {
            if {$buffer} {
              lappend nets [$other getNet]
            } else {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    if {[llength $flops] > 0} {
      return [list $flops $cells]
    }
    set nets $next
  }
  return {}
}
