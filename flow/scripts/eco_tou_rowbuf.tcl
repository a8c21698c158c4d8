# ============================================================================
# eco_tou_rowbuf.tcl : Row buffer repairs of its own in the ECO stage
# ============================================================================

# Loads over the slew limit on extracted wires get a buffer of their own.
# In run F8 both rounds left eight OR3x1 inputs on net6591 at up to
# 325.4 ps at SS, behind a BUFx12f (wire6592) that cannot grow: the
# resizer judges the net on its placement estimate, which stays under the
# limit, and sign-off reads the extracted wire. The first round's own
# repair mends most slew, so this starts with the second round.
proc level_eco_repair {} {
  if {$::eco_round == 1} {
    return
  }
  set block [ord::get_db_block]

  tee -quiet -variable report {report_check_types -max_slew -violators}

  # Violating loads by net
  set loads {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend loads [[$iterm getNet] getName] $pin
  }

  # The new nets are estimated from their placement, as the stage's own
  # hold delay cells are
  est::set_parasitics_src placement

  set split 0
  dict for {name pins} $loads {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }

    # Buffer at the centre of the loads
    set x 0
    set y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set scale [expr {[llength $pins] * [$block getDbUnitsPerMicron]}]
    insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
      -buffer_name slewfix -net_name slewfixnet
    incr split
  }
  utl::info FLW 149 "$split nets with loads over the slew limit split, [dict size $loads] nets found."
}
