# ============================================================================
# pdn_top.tcl : The top's power grid and bumps
# ============================================================================

# Sourced by pdn.tcl for the top alone, after the supply nets are connected,
# so that a change to the top's grid does not rebuild the partitions' grids
# (the stage key of a partition holds pdn.tcl, not this file).

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

if {$level eq "tou_top"} {
  set sensor     [$block findInst u_sensor]
  set sensor_box [$sensor getBBox]
  set sensor_x   [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
  set sensor_y   [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]
  set halo       [um $settings(tou_top,sensor_halo)]
  set pad        [um $bump_pad]
  set pitch      [um $bump_pitch]

  # Straps below M8 stay out of the sensor and its halo, and core M9 stays
  # clear of the sensor's own bump column. These obstructions only steer
  # the grid and are removed after it.
  set steering {}
  foreach layer {M6 M7} {
    lappend steering [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
      [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]]
  }
  set column_left   [expr {$sensor_x - $pad / 2}]
  set column_right  [expr {$sensor_x + $pad / 2}]
  set column_bottom [expr {$sensor_y - $pitch / 2 - $pad / 2}]
  set column_top    [expr {$sensor_y + $pitch / 2 + $pad / 2}]
  set clearance     [um 2.0]
  lappend steering [odb::dbObstruction_create $block [$tech findLayer M9] \
    [expr {$column_left - $clearance}] [expr {$column_bottom - $clearance}] \
    [expr {$column_right + $clearance}] [expr {$column_top + $clearance}]]

  # Rails, M5 and M6 straps in the cell areas, M7 over everything to reach
  # the partitions' M6 pins, and an M8 and M9 mesh under the bumps
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  # M7 straps come in VDD and VSS pairs, 0.3 um apart, every 10.8 um. The
  # pairs are aligned so that a VDD strap lies over the row buffer's vertical
  # centre line, with its VSS strap just west of it: sign-off feeds each
  # partition's current into its M6 pins along that line, and the row
  # buffer draws nearly three times a bank's current. Run R1, with the
  # straps 5.4 um apart and none on that line, read 4.0% of drop there,
  # most of it in 3.4 um of M6 pin to the nearest M7 strap.
  set core       [$block getCoreArea]
  set m7_width   0.544
  set m7_gap     0.3
  set m7_pitch   10.8
  set rowbuf_box [[$block findInst u_rowbuf] getBBox]
  set rowbuf_cx  [expr {([$rowbuf_box xMin] + [$rowbuf_box xMax]) / 2.0 / $dbu}]
  # The offset places the centre line of the first (VSS) strap
  set vss_centre [expr {$rowbuf_cx - $m7_width - $m7_gap}]
  set m7_offset  [expr {fmod($vss_centre - double([$core xMin]) / $dbu + 100 * $m7_pitch, $m7_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
    -offset [format %.3f $m7_offset] -starts_with GROUND

  # In run R2 the row buffer still read 2.48% (VDD) and 2.59% (VSS) there,
  # about a third of it in the V6 arrays under the pair, whose size the M6
  # pins' width fixes. A second strap of each net beside the pair, VDD to
  # the east and VSS to the west, doubled the arrays that take the current
  # off the line (2.17% and 2.32% in run F5), and a third of each adds half
  # as many again. In the grid solver's estimate below, the third straps
  # took the row buffer from 2.00% to 1.92% (VDD) and from 2.22% to 2.09%
  # (VSS) (run K1).
  set m7_step [expr {$m7_width + $m7_gap}]
  foreach {net centre} [list VDD [expr {$rowbuf_cx + $m7_step}] VSS [expr {$vss_centre - $m7_step}] \
                             VDD [expr {$rowbuf_cx + 2 * $m7_step}] VSS [expr {$vss_centre - 2 * $m7_step}]] {
    set offset [expr {$centre - double([$core xMin]) / $dbu}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [format %.3f $offset] \
      -number_of_straps 1 -nets $net
  }
  # The M8 and M9 mesh is drawn at half the pitch that the settings give
  # (mesh_pitch): a strap of each net every 4.5 um, the nets alternating
  # every 2.25 um, so that each bump pad covers four straps of its net in
  # place of two. The row buffer's current reaches the bumps through the
  # mesh, and with the partitions' power alone OpenROAD's grid solver
  # (scripts/grid_estimate.tcl on the top's grid database, partitions taken
  # at 53.3 mW and 18.9 mW, run K1) read 2.00% (VDD) and 2.22% (VSS) at the row buffer
  # with F5's grid, 1.06% and 1.63% with this mesh, and 1.02% and 1.58% with
  # the third M7 straps as well. Those figures are the solver's, not
  # sign-off's; sign-off read 2.17% and 2.32% on F5's grid with the top's
  # own cells.
  set grid_mesh_pitch [expr {$mesh_pitch / 2}]
  set m9_offset  [expr {fmod(double($sensor_x - [$core xMin]) / $dbu - $grid_mesh_pitch / 4 + 10 * $grid_mesh_pitch, $grid_mesh_pitch)}]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$grid_mesh_pitch / 2 - $mesh_width}] \
    -pitch $grid_mesh_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$grid_mesh_pitch / 2 - $mesh_width}] \
    -pitch $grid_mesh_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # V6 cuts at the default pitch stand 34 nm apart against the 45 nm that
  # the deck wants, and V8 arrays need 0.114 um
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The core straps stop at the halo. With 1.0 um, the first rail above the
  # row buffer (0.014 um outside the halo) had no M5 strap to reach, and
  # its row read 6.7% of drop on VSS in run R1.
  define_pdn_grid -macro -name partitions -cells {tou_bank tou_rowbuf} \
    -voltage_domains CORE -grid_over_boundary -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

  pdngen

  foreach obstruction $steering {
    odb::dbObstruction_destroy $obstruction
  }
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each bump is a 16 um pad on M9. The pad becomes block pins on the M9
# straps of its net beneath it, so the grid is fed where the bumps are.
# The checkerboard is anchored on the sensor, whose own supplies take the
# sites just north (VDD_SNS) and south (VSS_SNS) of it.

# Block pins on a supply net
proc supply_pin {net_name type} {
  set net [$::block findNet $net_name]
  set bterm [$::block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
  }
  return $bterm
}

proc pad_pin {bterm layer box} {
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  odb::dbBox_create $pin $layer {*}$box
}

if {$level eq "tou_top"} {
  set m9   [$tech findLayer M9]
  set die  [$block getDieArea]
  set pins {VDD 0 VSS 0}

  # M9 straps by net
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
          dict lappend straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set power_pin  [supply_pin VDD POWER]
  set ground_pin [supply_pin VSS GROUND]

  # Checkerboard sites, less the sensor's two
  set first_column [expr {-int(floor(double($sensor_x) / $pitch))}]
  set first_row    [expr {-int(floor(double($sensor_y + $pitch / 2) / $pitch))}]
  for {set column $first_column} {$sensor_x + $column * $pitch + $pad / 2 <= [$die xMax]} {incr column} {
    for {set row $first_row} {$sensor_y + $pitch / 2 + $row * $pitch + $pad / 2 <= [$die yMax]} {incr row} {
      set x [expr {$sensor_x + $column * $pitch}]
      set y [expr {$sensor_y + $pitch / 2 + $row * $pitch}]
      set window [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]]
      lassign $window left bottom right top
      if {$left < [$die xMin] || $bottom < [$die yMin]} {
        continue
      }
      if {$column == 0 && ($row == 0 || $row == -1)} {
        continue
      }
      set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set bterm    [expr {$net_name eq "VDD" ? $power_pin : $ground_pin}]
      foreach strap [dict get $straps $net_name] {
        lassign $strap strap_left strap_bottom strap_right strap_top
        set box [list [expr {max($left, $strap_left)}] [expr {max($bottom, $strap_bottom)}] \
                      [expr {min($right, $strap_right)}] [expr {min($top, $strap_top)}]]
        if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
          pad_pin $bterm $m9 $box
          dict incr pins $net_name
        }
      }
    }
  }
  utl::info FLW 50 "Bump pins on M9 straps: [dict get $pins VDD] VDD, [dict get $pins VSS] VSS."

  # Sensor pads, each joined to its M9 pin by straight M9 runs. M9 may be
  # 2 um wide at most (M9.W.5), and run R1's single 16 um run broke that
  # rule, so each pad column is made of runs as wide as the mesh straps,
  # with a pin box on each under the pad.
  set run_width [um $mesh_width]
  set run_pitch [um [expr {$mesh_width + 0.8}]]
  set run_count [expr {($column_right - $column_left - $run_width) / $run_pitch + 1}]
  set run_first [expr {($column_left + $column_right - ($run_count - 1) * $run_pitch - $run_width) / 2}]
  foreach {net_name type direction} {VDD_SNS POWER 1 VSS_SNS GROUND -1} {
    set net [$block findNet $net_name]
    $net setSpecial
    set bump_y [expr {$sensor_y + $direction * $pitch / 2}]
    set near   [expr {$sensor_y + $direction * ([$sensor_box yMax] - [$sensor_box yMin]) / 4}]
    set far    [expr {$bump_y + $direction * $pad / 2}]
    set swire  [odb::dbSWire_create $net ROUTED]
    set bterm  [supply_pin $net_name $type]
    for {set index 0} {$index < $run_count} {incr index} {
      set left  [expr {$run_first + $index * $run_pitch}]
      set right [expr {$left + $run_width}]
      odb::dbSBox_create $swire $m9 $left [expr {min($near, $far)}] $right [expr {max($near, $far)}] STRIPE
      pad_pin $bterm $m9 [list $left [expr {$bump_y - $pad / 2}] $right [expr {$bump_y + $pad / 2}]]
    }
  }
  utl::info FLW 51 "Sensor pads: $run_count M9 runs of [expr {$run_width / double($dbu)}] um each."
}
