# ============================================================================
# check_floorplan.tcl : Floorplan and scan targets on a placed level
# ============================================================================

# The partitions are held on their globally placed database, where the
# netlist is still as synthesized, and the top on its legal placement.
set level         $::env(LEVEL)
set stage         [expr {$level eq "tou_top" ? "4_place" : "4_gpl"}]
set design        [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "build/$level/$stage.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/scripts/settings.tcl"}]
source $settings_file
source flow/scripts/geometry.tcl

# Verdict lines
set failures 0
proc verdict {passed item detail} {
  puts [format "%-6s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

# The tolerance allows for rows and sites that round the core outward
array set target {
  tou_bank,utilization    0.53
  tou_rowbuf,utilization  0.52
  tou_bank,top_layer      M6
  tou_rowbuf,top_layer    M6
  tou_top,top_layer       M7
  tou_top,aspect          0.5
  max_channel             12.0
  sensor_size             25.0
  sensor_halo             5.0
  sensor_west             0.4
  port_flop_reach         10.0
  utilization_tolerance   0.01
}
set target(sensor_north) [expr {1.0 / 3}]
set target(tou_bank,chains)   {core_clk 4}
set target(tou_rowbuf,chains) {core_clk 4}
set target(tou_top,chains)    {core_clk 4 ring_clk 1}
set target(tou_rowbuf,sides)  {rd_* north wd_* north ain_* south aout_* south}
set target(tou_top,sides)     {l2_* north disp_* west arr_* south ring_in_* east ring_out_* east}

# ----------------------------------------------------------------------------
# Settings against the targets
# ----------------------------------------------------------------------------

proc near {a b} {
  return [expr {abs($a - $b) < 1e-6}]
}

if {$level ne "tou_top"} {
  verdict [near $settings($level,utilization) $target($level,utilization)] "setting utilization" \
    "$settings($level,utilization), target $target($level,utilization)"
}
verdict [expr {$settings($level,top_layer) eq $target($level,top_layer)}] "setting routing layers" \
  "$min_signal_layer to $settings($level,top_layer), target up to $target($level,top_layer)"

set chain_counts {}
foreach {clock inputs} $settings($level,chains) {
  lappend chain_counts $clock [llength $inputs]
}
verdict [expr {$chain_counts eq $target($level,chains)}] "setting scan chains" \
  "$chain_counts, target $target($level,chains)"

if {$level eq "tou_top"} {
  verdict [near $settings(tou_top,aspect) $target(tou_top,aspect)] "setting outline" "height/width $settings(tou_top,aspect)"
  verdict [expr {$settings(tou_top,max_channel) <= $target(max_channel)}] "setting channel" \
    "$settings(tou_top,max_channel) um, target at most $target(max_channel)"
  verdict [expr {[near $settings(tou_top,sensor_size) $target(sensor_size)] && [near $settings(tou_top,sensor_halo) $target(sensor_halo)]
                 && [near $settings(tou_top,sensor_west) $target(sensor_west)] && [near $settings(tou_top,sensor_north) $target(sensor_north)]}] \
    "setting sensor" "size $settings(tou_top,sensor_size), halo $settings(tou_top,sensor_halo), at $settings(tou_top,sensor_west) and [format %.4f $settings(tou_top,sensor_north)]"
  verdict [expr {$settings(tou_top,port_flop_reach) <= $target(port_flop_reach)}] "setting port flop reach" \
    "$settings(tou_top,port_flop_reach) um"
}
if {[info exists target($level,sides)]} {
  set agree 1
  foreach {pattern side} $target($level,sides) {
    set found ""
    foreach {setting_pattern setting_side} $settings($level,pin_sides) {
      if {[string match $setting_pattern [string map {* x} $pattern]]} {
        set found $setting_side
        break
      }
    }
    if {$found ne $side} {
      set agree 0
    }
  }
  verdict $agree "setting pin sides" $settings($level,pin_sides)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Views and design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {[file extension $design] eq ".def"} {
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
  if {$level eq "tou_top"} {
    read_lef views/tou_sensor.lef
  }
  read_def $design
} elseif {[file exists $design]} {
  read_db $design
} else {
  verdict 0 "design" "$design does not exist"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Starting utilization: scan flops count as the plain flops they replaced,
# and taps and the inverters behind swapped Q flops do not count
if {$level ne "tou_top"} {
  set db [ord::get_db]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match *_q_inverter [$inst getName]]} {
      continue
    }
    if {[regexp {^SDF([HL])(x[0-9]+)_(.*)$} $name -> edge drive flavor]} {
      set plain [$db findMaster DFF${edge}QN${drive}_$flavor]
      if {$plain eq "NULL"} {
        set plain [$db findMaster DFF${edge}Q${drive}_$flavor]
      }
      set master $plain
    }
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  set free_area   [expr {[micron [$core dx]] * [micron [$core dy]] - [macro_keepout_area $block]}]
  set utilization [expr {$free_area > 0 ? $cell_area / $free_area : 0}]
  verdict [expr {abs($utilization - $target($level,utilization)) <= $target(utilization_tolerance)}] "start utilization" \
    [format "%.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target($level,utilization)}]]
}

# Outline of the top
if {$level eq "tou_top"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  verdict [expr {abs($ratio - $target(tou_top,aspect)) < 0.002}] "outline 2:1" \
    [format "%.3f x %.3f um" [micron [$die dx]] [micron [$die dy]]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM pins sit on the left edge, so R0 faces west and MY faces east
switch $level {
  tou_bank {
    set good  1
    set found {}
    foreach inst $macros {
      lappend found "[$inst getName] [$inst getOrient] x [micron [[$inst getBBox] xMin]]"
      if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMin] != [$core xMin]} {
        set good 0
      }
    }
    verdict [expr {$good && [llength $macros] == 2}] "macro orientation" \
      "want MY on the west core edge at x [micron [$core xMin]]: [join $found {, }]"
  }
  tou_rowbuf {
    set facing 0
    foreach inst $macros {
      if {[$inst getOrient] ne "MY"} {
        continue
      }
      foreach other $macros {
        set gap [expr {[[$other getBBox] xMin] - [[$inst getBBox] xMax]}]
        if {[$other getOrient] eq "R0" && $gap > 0 && [micron $gap] <= $target(max_channel)
            && [[$other getBBox] yMin] == [[$inst getBBox] yMin]} {
          incr facing
        }
      }
    }
    verdict [expr {$facing == 4 && [llength $macros] == 8}] "macro orientation" \
      "$facing mirrored pairs facing a shared pin channel, [llength $macros] RAMs"
  }
  tou_top {
    set good 1
    foreach {name orient} {u_bank0 R0 u_bank1 R0 u_bank2 MY u_bank3 MY u_rowbuf R0 u_sensor R0} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
        set good 0
      }
    }
    verdict $good "macro orientation" "west banks R0, east banks MY, row buffer and sensor R0"
  }
}

set overlapping {}
foreach inst $macros {
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] < 0} {
      set box [$other getBBox]
      if {[overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend overlapping "[$inst getName] and [$other getName]"
      }
    }
  }
}
verdict [expr {[llength $overlapping] == 0}] "macro overlap" "[llength $overlapping] overlapping pairs [lrange $overlapping 0 3]"

# Channels between partitions at the top
if {$level eq "tou_top"} {
  set widest 0.0
  set worst  ""
  foreach {first second axis} {u_bank0 u_bank1 y u_bank2 u_bank3 y u_bank1 u_rowbuf x u_rowbuf u_bank3 x} {
    if {[$block findInst $first] eq "NULL" || [$block findInst $second] eq "NULL"} {
      set widest 0.0
      set worst  "$first to $second, not both placed"
      break
    }
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    set gap [expr {$axis eq "y" ? [$a yMin] - [$b yMax] : [$b xMin] - [$a xMax]}]
    if {[micron $gap] > $widest || $gap <= 0} {
      set widest [micron $gap]
      set worst  "$first to $second"
    }
  }
  verdict [expr {$widest > 0 && $widest <= $target(max_channel)}] "channels" \
    [format "widest %.2f um (%s), target at most %.0f" $widest $worst $target(max_channel)]
}

# ----------------------------------------------------------------------------
# Sensor keep-out
# ----------------------------------------------------------------------------

# The halo box is the sensor grown by its halo. Later sections read it.
set sensor "NULL"
if {$level eq "tou_top"} {
  set sensor [$block findInst u_sensor]
  if {$sensor eq "NULL"} {
    verdict 0 "sensor position" "u_sensor is not in the design"
    set left   [$die xMin]
    set bottom [$die yMin]
    set right  [$die xMin]
    set top    [$die yMin]
  }
}

if {$sensor ne "NULL"} {
  set box [$sensor getBBox]
  lassign [center $box] sensor_x sensor_y
  lassign $placement_grid grid_x grid_y
  set want_x [expr {[$die xMin] + [$die dx] * $target(sensor_west)}]
  set want_y [expr {[$die yMax] - [$die dy] * $target(sensor_north)}]
  verdict [expr {abs($sensor_x - $want_x) <= $grid_x * $dbu && abs($sensor_y - $want_y) <= $grid_y * $dbu
                 && [near [micron [$box getDX]] $target(sensor_size)]}] "sensor position" \
    [format "centre %.3f %.3f um, target %.3f %.3f within %.3f %.3f" [micron $sensor_x] [micron $sensor_y] \
      [micron $want_x] [micron $want_y] $grid_x $grid_y]

  set halo   [expr {int($target(sensor_halo) * $dbu)}]
  set left   [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right  [expr {[$box xMax] + $halo}]
  set top    [expr {[$box yMax] + $halo}]

  # Blockages over the halo
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $left && [$area yMin] <= $bottom && [$area xMax] >= $right && [$area yMax] >= $top} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] <= $left && [$area yMin] <= $bottom && [$area xMax] >= $right && [$area yMax] >= $top} {
      lappend layers [[$area getTechLayer] getName]
    }
  }
  set routed 1
  foreach layer {M1 M2 M3 M4 M5} {
    if {[lsearch -exact $layers $layer] < 0} {
      set routed 0
    }
  }
  verdict [expr {$blocked && $routed}] "sensor blockages" \
    "placement blockage $blocked, routing blockages on [lsort $layers]"

  # Cells inside the halo, fill and taps included
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $sensor && [$inst isPlaced] && [overlaps [$inst getBBox] $left $bottom $right $top]} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] "sensor halo cells" \
    "[llength $intruders] cells inside [lrange $intruders 0 3]"

  # Core grid below M8 inside the halo, and core grid that touches the
  # sensor's own supply wires
  set sensor_boxes {}
  foreach net_name {VDD_SNS VSS_SNS} {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            lappend sensor_boxes [list $net_name [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
  }
  set grid_shapes 0
  set grid_layers {}
  set touching    {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [$sbox getTechLayer]
        } elseif {[$sbox getTechVia] ne "NULL"} {
          set layer [[$sbox getTechVia] getBottomLayer]
        } else {
          set layer [[$sbox getBlockVia] getBottomLayer]
        }
        if {[$layer getRoutingLevel] < 8 && [overlaps $sbox $left $bottom $right $top]} {
          incr grid_shapes
          lappend grid_layers [$layer getName]
        }
        foreach sensor_box $sensor_boxes {
          lassign $sensor_box sensor_net sensor_layer x0 y0 x1 y1
          if {![$sbox isVia] && $layer eq $sensor_layer && [overlaps $sbox $x0 $y0 $x1 $y1]} {
            lappend touching "$sensor_net touches $net_name on [$layer getName]"
          }
        }
      }
    }
  }
  verdict [expr {$grid_shapes == 0}] "sensor halo grid" \
    "$grid_shapes core grid shapes below M8 inside, on [lsort -unique $grid_layers]"

  # Own supplies: each net holds the sensor's pin alone and has its own
  # bump pins
  set faults $touching
  foreach net_name {VDD_SNS VSS_SNS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend faults "$net_name missing"
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $sensor} {
      lappend faults "$net_name reaches [llength $iterms] pins"
    }
    set pins 0
    foreach bterm [$net getBTerms] {
      incr pins [llength [$bterm getBPins]]
    }
    if {$pins == 0} {
      lappend faults "$net_name has no bump pin"
    }
  }
  foreach iterm [$sensor getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL"
        || [[$iterm getNet] getName] ni {VDD_SNS VSS_SNS})} {
      lappend faults "sensor pin [[$iterm getMTerm] getName] not on VDD_SNS or VSS_SNS"
    }
  }
  verdict [expr {[llength $faults] == 0}] "sensor supply" \
    "[llength $faults] faults [lrange [lsort -unique $faults] 0 3]"
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

# Pin sides and layers
set top_level [[[ord::get_db_tech] findLayer $settings($level,top_layer)] getRoutingLevel]
set misplaced {}
set too_high  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set side ""
  foreach {pattern edge} $settings($level,pin_sides) {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {[pin_side $bterm] ne $side} {
    lappend misplaced "$name ([pin_side $bterm], wants $side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
verdict [expr {[llength $too_high] == 0}] "pin layers" "[llength $too_high] above $settings($level,top_layer) [lrange $too_high 0 4]"

# Signal wires, and at the top those below M6 inside the sensor halo. A
# path shape carries the layer it ends on, which for a via is its upper
# layer, so vias are judged by their lower layer. One path iterator serves
# every net, because deleting one per net corrupts the heap.
set high_wires  0
set routed_nets 0
set halo_wires  {}
set paths       [odb::dbWirePathItr]
set path        [odb::dbWirePath]
set path_shape  [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set layer [$path_shape cget -layer]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getBottomLayer]
      } else {
        set layer [[$shape getVia] getBottomLayer]
      }
      if {![$shape isVia] && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
      if {$sensor ne "NULL" && [$layer getRoutingLevel] < 6 && [overlaps $shape $left $bottom $right $top]} {
        lappend halo_wires "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "routing layers" "$high_wires signal wire shapes above $settings($level,top_layer)"
if {$level eq "tou_top"} {
  verdict [expr {[llength $halo_wires] == 0}] "sensor halo wires" \
    "[llength $halo_wires] signal shapes below M6 inside, of $routed_nets routed nets [lrange [lsort -unique $halo_wires] 0 3]"
}

# Partition supply pins
if {$level ne "tou_top"} {
  set supply_layers {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  verdict [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins" "on [lsort -unique $supply_layers]"
}

# L2 data pins in line with the row buffer's north pins (plan section 8.2),
# so that the 512 data wires run straight down. Those in line with the
# sensor cross its keep-out on M7, which the item "sensor halo wires"
# judges.
if {$level eq "tou_top"} {
  set rowbuf [$block findInst u_rowbuf]
  set data_pins 0
  set off_line {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match l2_rdat_data* $name] && ![string match l2_wdat_data* $name]} {
      continue
    }
    incr data_pins
    set inner [string map {l2_rdat_data rd_data l2_wdat_ wd_} $name]
    set iterm [expr {$rowbuf eq "NULL" ? "NULL" : [$rowbuf findITerm $inner]}]
    if {$iterm eq "NULL"} {
      lappend off_line "$name (no row buffer pin $inner)"
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set inner_box [$iterm getBBox]
    set inner_x [expr {([$inner_box xMin] + [$inner_box xMax]) / 2}]
    if {abs($pin_x - $inner_x) > [$block getDbUnitsPerMicron]} {
      lappend off_line $name
    }
  }
  verdict [expr {$data_pins > 0 && [llength $off_line] == 0}] "L2 data pins" \
    "$data_pins pins, [llength $off_line] more than 1 um out of line with the row buffer's pins [lrange $off_line 0 3]"
}

# ----------------------------------------------------------------------------
# Port flops at the top
# ----------------------------------------------------------------------------

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The flop behind a port: the nearest of the flops at the fewest levels of
# logic from the pin (port_flops in the flow's geometry script, which the
# placement stage uses to pull them). A hold cell behind arr_out_ready's OR
# gate made a first search, which counted buffers as levels, find the array
# skid's ready flop 16 um away instead of its read pointer 2.4 um from the
# pin.
proc port_flop {bterm} {
  set found [port_flops $bterm]
  if {$found eq {}} {
    return "NULL"
  }
  set box   [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance {}
  foreach flop [lindex $found 0] {
    set flop_box [$flop getBBox]
    set distance [expr {abs(([$flop_box xMin] + [$flop_box xMax]) / 2 - $pin_x)
                        + abs(([$flop_box yMin] + [$flop_box yMax]) / 2 - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# An input that nothing reads, or an output held by a tie cell
proc unused_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return 1
  }
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

if {$level eq "tou_top"} {
  set far      {}
  set unused   {}
  set farthest 0.0
  set count    0
  foreach bterm [$block getBTerms] {
    set registered 0
    foreach pattern $settings(tou_top,registered_ports) {
      if {[string match $pattern [$bterm getName]]} {
        set registered 1
      }
    }
    if {!$registered} {
      continue
    }
    set flop [port_flop $bterm]
    if {$flop eq "NULL"} {
      if {[unused_port $bterm]} {
        lappend unused [$bterm getName]
      } else {
        lappend far "[$bterm getName] (no flop)"
      }
      continue
    }
    incr count
    lassign [center [$bterm getBBox]] pin_x pin_y
    lassign [center [$flop getBBox]] flop_x flop_y
    set distance [micron [expr {hypot($pin_x - $flop_x, $pin_y - $flop_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $target(port_flop_reach)} {
      lappend far [format "%s (%.1f um)" [$bterm getName] $distance]
    }
  }
  verdict [expr {[llength $far] == 0 && $count > 0}] "port flops" \
    [format "%d registered ports, farthest flop %.1f um, %d beyond %.0f um %s; %d unused or constant" \
      $count $farthest [llength $far] $target(port_flop_reach) [lrange $far 0 3] [llength $unused]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop whose data comes straight from a flop of another clock
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
      return [expr {[clock_source [$iterm getInst]] ne [clock_source $inst]}]
    }
  }
  return 0
}

# Chains from scan_in to scan_out
set chained {}
set chain_faults {}
set lengths {}
foreach {clock inputs} $settings($level,chains) {
  set clock_port [dict get $settings($level,clock_ports) $clock]
  foreach input $inputs {
    set output [string map {scan_in scan_out} $input]
    set bterm  [$block findBTerm $input]
    set net    [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last   "NULL"
    set ended  ""
    while {$net ne "NULL" && $length < 100000} {
      set next "NULL"
      set nets [list $net]
      for {set hop 0} {$hop < 16 && $next eq "NULL" && $ended eq ""} {incr hop} {
        set buffered {}
        foreach hop_net $nets {
          foreach iterm [$hop_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
              set next [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
              lappend buffered [[[$iterm getInst] findITerm Y] getNet]
            }
          }
          foreach out [$hop_net getBTerms] {
            if {[$out getIoType] eq "OUTPUT" && [string match scan_out* [$out getName]]} {
              set ended [$out getName]
            }
          }
        }
        set nets $buffered
      }
      if {$next eq "NULL"} {
        break
      }
      incr length
      set last $next
      dict set chained [$next getName] 1
      if {[clock_source $next] ne $clock_port} {
        lappend chain_faults "$input: [$next getName] on [clock_source $next]"
      }
      if {[string match *reset_sync* [$next getName]]} {
        lappend chain_faults "$input: reset synchronizer [$next getName]"
      }
      set net [[$next findITerm QN] getNet]
    }
    if {$ended ne $output || $length == 0} {
      lappend chain_faults "$input ends at '$ended' after $length flops"
    } elseif {[first_sync_stage $last]} {
      lappend chain_faults "$input ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
}
# Scan flops outside every chain
set loose 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
verdict [expr {[llength $chain_faults] == 0 && $loose == 0}] "scan chains" \
  "lengths $lengths, $loose scan flops outside, faults: [lrange $chain_faults 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
