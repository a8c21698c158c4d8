# ============================================================================
# floorplan.tcl : Die, macros, pins, taps and scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/geometry.tcl

# Netlist and constraints
read_verilog $level_dir/1_synth.v
link_design $level
read_constraints $sdc_file $level_dir/reports/2_constraints.rpt
check_timing_setup $level_dir/reports/2_check_setup.rpt

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units and grids
proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Macros of one master, in name order
proc macros_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------

set site_object [[$db findMaster $tap_master] getSite]
set site_width  [micron [$site_object getWidth]]
set row_height  [micron [$site_object getHeight]]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set margin $settings($level,core_margin)

# The row buffer's width follows from its RAMs alone: one row of four
# mirrored pairs, each around its pin channel, meeting back to back
proc rowbuf_core_width {} {
  global db settings site_width
  set ram_width [micron [[$db findMaster fakeram_256x64] getWidth]]
  set pair_width [expr {2 * $ram_width + $settings(tou_rowbuf,pin_channel)}]
  return [snap_up [expr {4 * $pair_width + 3 * $settings(tou_rowbuf,back_gap)}] $site_width]
}

switch $level {
  tou_bank {
    # The bank's height makes the top exactly 2:1 with side channels of the
    # set width. Two banks and their channel under the north band give the
    # top's height H = 2 m' + band + 2 (h + 2 m) + c. Its width 2 H then
    # holds two banks of width A / h + 2 m, the row buffer W and two side
    # channels s. For a bank core area A this gives 4 h^2 + K h - 2 A = 0,
    # with K = 2 m' + 2 band + 4 m + 2 c - W - 2 s. Each register file sits
    # in a core corner, so its halo takes two of its sides.
    set file [$db findMaster fakeregfile_128x64]
    set halo $settings(tou_bank,macro_halo)
    set keepout_area [expr {2 * ([micron [$file getWidth]] + $halo) * ([micron [$file getHeight]] + $halo)}]
    set core_area [expr {$cell_area / $settings(tou_bank,utilization) + $keepout_area}]
    set rowbuf_die_width [expr {[rowbuf_core_width] + 2 * $settings(tou_rowbuf,core_margin)}]
    set k [expr {2 * $settings(tou_top,core_margin) + 2 * $settings(tou_top,band_height)
                 + 4 * $margin + 2 * $settings(tou_top,bank_channel)
                 - $rowbuf_die_width - 2 * $settings(tou_top,side_channel)}]
    set core_height [expr {(-$k + sqrt($k * $k + 32 * $core_area)) / 8}]

    # The two register files stack on the west edge with their halos
    set file_height  [micron [[$db findMaster fakeregfile_128x64] getHeight]]
    set least_height [expr {2 * ($file_height + 2 * $settings(tou_bank,macro_halo))}]
    if {$core_height < $least_height} {
      utl::error FLW 39 [format "A bank %.2f um tall cannot hold its register files; the top cannot be 2:1." $core_height]
    }
    set core_height [snap_up $core_height $row_height]
    set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]
  }
  tou_rowbuf {
    # One row of pairs sets the width, the free area sets the height
    set ram [$db findMaster fakeram_256x64]
    set ram_width  [micron [$ram getWidth]]
    set ram_height [micron [$ram getHeight]]
    set pair_width [expr {2 * $ram_width + $settings(tou_rowbuf,pin_channel)}]
    set core_width [rowbuf_core_width]

    # The RAM row and its halos take the full width except the open part of
    # each pin channel
    set halo    $settings(tou_rowbuf,macro_halo)
    set keepout_area [expr {($core_width - 4 * ($settings(tou_rowbuf,pin_channel) - 2 * $halo)) * ($ram_height + 2 * $halo)}]
    set core_area  [expr {$cell_area / $settings(tou_rowbuf,utilization) + $keepout_area}]
    set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
    if {$core_height < $ram_height + 16.0} {
      set core_height [snap_up [expr {$ram_height + 16.0}] $row_height]
    }
  }
  tou_top {
    # Two banks and their channel under the north band set the height, and
    # the width is twice the height. What is left beside the row buffer
    # becomes the two channels between it and the banks.
    set bank   [$db findMaster tou_bank]
    set rowbuf [$db findMaster tou_rowbuf]
    set bank_width    [micron [$bank getWidth]]
    set bank_height   [micron [$bank getHeight]]
    set rowbuf_width  [micron [$rowbuf getWidth]]
    set rowbuf_height [micron [$rowbuf getHeight]]

    set band        $settings(tou_top,band_height)
    # The height goes to the nearest 0.576 um and the north band takes the
    # difference. Rounding up put the side channels at 12.04 um once the
    # bank lost three sites of width.
    set die_height  [expr {0.576 * round((2 * $margin + $band + 2 * $bank_height + $settings(tou_top,bank_channel)) / 0.576)}]
    set die_width   [expr {$die_height / $settings(tou_top,aspect)}]
    set core_width  [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    set side_channel [expr {($core_width - 2 * $bank_width - $rowbuf_width) / 2}]
    if {$side_channel < 2.0 || $side_channel > $settings(tou_top,max_channel)} {
      utl::error FLW 40 [format "Channel beside the row buffer would be %.2f um; reshape the banks." $side_channel]
    }
  }
}

if {![info exists die_width]} {
  set die_width  [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}

# Rows and tracks
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $site
source $platform_dir/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right  [micron [$core xMax]]
set core_top    [micron [$core yMax]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Input ports behind a pin, up to four register stages back
proc ports_behind {pin_name} {
  set ports   {}
  set targets [list $pin_name]
  for {set stage 0} {$stage < 4 && [llength $targets] > 0} {incr stage} {
    set next {}
    foreach target $targets {
      foreach start [get_fanin -to [get_pins $target] -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[llength [get_ports -quiet $name]] > 0} {
          lappend ports $name
        } else {
          set cell [get_full_name [get_cells -of_objects $start]]
          if {[llength [get_pins -quiet $cell/D]] > 0} {
            lappend next $cell/D
          }
        }
      }
    }
    set targets [lsort -unique $next]
  }
  return [lsort -unique $ports]
}

switch $level {
  tou_bank {
    # Both register files on the west edge, pins facing the logic
    set halo $settings(tou_bank,macro_halo)
    lassign [macros_of fakeregfile_128x64] upper lower
    place_fixed $upper $core_left [snap_down [expr {$core_top - $file_height}] 0.048] MY
    place_fixed $lower $core_left [snap_up $core_bottom 0.048] MY
  }
  tou_rowbuf {
    # RAM j and RAM j+4 hold the two beats of data slice j, found from the
    # rd_data bits that reach their write data. Each pair faces its channel.
    set halo  $settings(tou_rowbuf,macro_halo)
    set rams  [macros_of fakeram_256x64]
    set pairs {}
    foreach ram $rams {
      set slice -1
      foreach port [ports_behind [$ram getName]/wd_in[0]] {
        if {[regexp {^rd_data\[([0-9]+)\]$} $port -> bit]} {
          set slice [expr {$bit / 64}]
        }
      }
      dict lappend pairs $slice $ram
    }
    if {[lsort [dict keys $pairs]] ne {0 1 2 3} || [lsort -unique [lmap key [dict keys $pairs] {llength [dict get $pairs $key]}]] ne {2}} {
      utl::warn FLW 41 "Data slices of the RAMs not traced ($pairs); pairing them by name."
      set pairs {}
      foreach ram $rams index {0 1 2 3 0 1 2 3} {
        dict lappend pairs $index $ram
      }
    }
    set y [snap_down [expr {($core_bottom + $core_top - $ram_height) / 2}] 0.048]
    foreach slice {0 1 2 3} {
      lassign [dict get $pairs $slice] left right
      set x [expr {$core_left + $slice * ($pair_width + $settings(tou_rowbuf,back_gap))}]
      place_fixed $left  $x $y MY
      place_fixed $right [expr {$x + $ram_width + $settings(tou_rowbuf,pin_channel)}] $y R0
      utl::info FLW 42 [format "Slice %d: %s and %s at x %.3f um." $slice [$left getName] [$right getName] $x]
    }
  }
  tou_top {
    lassign $placement_grid grid_x grid_y
    set halo    $settings(tou_top,partition_halo)
    set channel $settings(tou_top,bank_channel)

    # Banks at the west and east edges, the east pair mirrored
    set upper_y [snap_up [expr {$core_bottom + $bank_height + $channel}] $grid_y]
    set east_x  [snap_down [expr {$core_right - $bank_width}] $grid_x]
    foreach inst [macros_of tou_bank] {
      switch [$inst getName] {
        u_bank0 {place_fixed $inst [snap_up $core_left $grid_x] $upper_y R0}
        u_bank1 {place_fixed $inst [snap_up $core_left $grid_x] [snap_up $core_bottom $grid_y] R0}
        u_bank2 {place_fixed $inst $east_x $upper_y MY}
        u_bank3 {place_fixed $inst $east_x [snap_up $core_bottom $grid_y] MY}
        default {utl::error FLW 43 "Unexpected bank instance [$inst getName]."}
      }
    }

    # Row buffer on the south edge between the banks, arr_ port flops below it
    set rowbuf_inst [lindex [macros_of tou_rowbuf] 0]
    set rowbuf_x [snap_up [expr {$core_left + $bank_width + $side_channel}] $grid_x]
    set rowbuf_y [snap_up [expr {$core_bottom + $settings(tou_top,south_strip)}] $grid_y]
    place_fixed $rowbuf_inst $rowbuf_x $rowbuf_y R0

    # Sensor at its fixed place, halo kept empty
    set sensor      [lindex [macros_of tou_sensor] 0]
    set sensor_size $settings(tou_top,sensor_size)
    set sensor_halo $settings(tou_top,sensor_halo)
    set sensor_x [expr {round(($die_width * $settings(tou_top,sensor_west) - $sensor_size / 2) / $grid_x) * $grid_x}]
    set sensor_y [expr {round(($die_height * (1 - $settings(tou_top,sensor_north)) - $sensor_size / 2) / $grid_y) * $grid_y}]
    place_fixed $sensor $sensor_x $sensor_y R0

    # Rows are cut one row height beyond the halo, since a row that only
    # grazes the halo edge would otherwise keep its taps and rails there
    set row_halo [um [expr {$sensor_halo + $row_height}]]
    odb::dbBox_create $sensor $row_halo $row_halo $row_halo $row_halo

    set keepout [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
                      [expr {$sensor_x + $sensor_size + $sensor_halo}] [expr {$sensor_y + $sensor_size + $sensor_halo}]]
    lassign $keepout keep_left keep_bottom keep_right keep_top
    set blockage [odb::dbBlockage_create $block [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]]

    # The routing blockages grow from the halo to where no via on the
    # nearest free track comes within the M3 spacing of them. On the halo's
    # own edge the M2 track 27 nm north of it was free, and the router of
    # run R4 put a via there whose M3 cover lay 13 nm from the blockage, a
    # spacing error that it held to its last iteration. North and south the
    # edges move out to the next row boundary, where the M2 rail track lies
    # and the nearest signal tracks are 45 nm away. East and west they move
    # out to 33 nm from the nearest free M3 track. Both stay inside the cut
    # rows and the cells' halo, so the placement does not change.
    set row_pitch 0.27
    set m3_pitch  0.036
    set m3_offset 0.009
    set via_reach 0.033
    set obs_bottom [expr {floor($keep_bottom / $row_pitch + 1e-6) * $row_pitch}]
    set obs_top    [expr {ceil($keep_top / $row_pitch - 1e-6) * $row_pitch}]
    set obs_left   [expr {floor(($keep_left - $m3_offset - $via_reach) / $m3_pitch + 1e-6) * $m3_pitch + $m3_offset + $via_reach}]
    set obs_right  [expr {ceil(($keep_right - $m3_offset + $via_reach) / $m3_pitch - 1e-6) * $m3_pitch + $m3_offset - $via_reach}]
    foreach layer {M1 M2 M3 M4 M5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [um $obs_left] [um $obs_bottom] [um $obs_right] [um $obs_top]
    }
    if {$keep_bottom < $rowbuf_y + $rowbuf_height + $halo || $keep_top > $core_top - $band
        || $keep_left < $core_left + $bank_width + $halo || $keep_right > $east_x - $halo} {
      utl::error FLW 44 "The sensor halo meets a partition or the north band."
    }
  }
}

# Every macro keeps a halo free of rows and cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
  }
}
check_macros $block $settings($level,macro_orient)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin helpers
utl::suppress_message PPL 70

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]] {
      if {[lsearch -exact $names $port] < 0} {
        lappend names $port
      }
    }
  }
  return $names
}

# Even spread along one edge, layers in turn
proc place_edge_pins {names edge layers from to} {
  set count [llength $names]
  set step  [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {set location [list $along $::die_height]}
      south {set location [list $along 0]}
      east  {set location [list $::die_width $along]}
      west  {set location [list 0 $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Places each port at the x of its row buffer counterpart, so the wire
# between them runs straight
proc place_aligned_pins {names edge layer rowbuf_inst prefix_map} {
  set placed {}
  foreach name $names {
    foreach {top_prefix rowbuf_prefix} $prefix_map {
      if {[string first $top_prefix $name] != 0} {
        continue
      }
      set iterm [$rowbuf_inst findITerm $rowbuf_prefix[string range $name [string length $top_prefix] end]]
      if {$iterm eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x   [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y   [expr {$edge eq "north" ? $::die_height : 0}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      lappend placed $name
      break
    }
  }
  return $placed
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged {*}[concat $a $b]
  }
  return $merged
}

switch $level {
  tou_bank {
    # Snoop traffic toward the north band, row traffic in the middle,
    # row buffer traffic toward the south
    set order [ports_matching {snpq_* srsp_* sdat_* sq_* clk rst_n scan_* rowq_* req_* cmp_* ack_*
                               slot_* oldest_* ecc_* clear_done scrub_pass wb_* rowdone_* *}]
    place_edge_pins [lreverse $order] east {M4 M6} $core_bottom $core_top
  }
  tou_rowbuf {
    # Each pair's 64 bits of L2 data enter the north edge above that pair,
    # rd_data and wd_data bits interleaved, so the data runs straight down
    # to its pin channel. With every data pin on the east 60% of the edge,
    # the two west slices' 256 wires ran west through the north band and
    # crowded it above the channel between the second and third pairs. The
    # controls sit at the middle of the edge, between the second and third
    # pairs, where the control logic is as near to every pair.
    set data  [interleave [ports_matching rd_data*] [ports_matching wd_data*]]
    set array [interleave [ports_matching ain_data*] [ports_matching aout_data*]]
    set south [concat [lmap port [ports_matching {ain_* aout_*}] {
      if {[lsearch -exact $array $port] < 0} {set port} else continue
    }] $array]
    set north [lmap port [ports_matching *] {
      if {[lsearch -exact [concat $data $south] $port] < 0} {set port} else continue
    }]
    set pin_pitch    0.2
    set gap_west     [micron [[[lindex [dict get $pairs 1] 1] getBBox] xMax]]
    set gap_east     [micron [[[lindex [dict get $pairs 2] 0] getBBox] xMin]]
    set middle       [expr {($gap_west + $gap_east) / 2}]
    set control_from [expr {$middle - [llength $north] * $pin_pitch / 2}]
    set control_to   [expr {$middle + [llength $north] * $pin_pitch / 2}]
    place_edge_pins $north north {M5 M3} $control_from $control_to
    foreach slice {0 1 2 3} {
      lassign [dict get $pairs $slice] left right
      set from [expr {max($core_left + 1.0, [micron [[$left getBBox] xMin]])}]
      set to   [expr {min($core_right - 1.0, [micron [[$right getBBox] xMax]])}]
      if {$slice == 1} {
        set to [expr {min($to, $control_from - 1.0)}]
      } elseif {$slice == 2} {
        set from [expr {max($from, $control_to + 1.0)}]
      }
      set bits {}
      for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
        lappend bits "rd_data\[$bit\]" "wd_data\[$bit\]"
      }
      place_edge_pins $bits north {M5} $from $to
    }
    place_edge_pins $south south {M5 M3} [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]
  }
  tou_top {
    # L2 data and array rows line up with the row buffer's pins
    set aligned_north [place_aligned_pins [ports_matching {l2_rdat_data* l2_wdat_*}] north M5 $rowbuf_inst \
                         {l2_rdat_data rd_data l2_wdat_ wd_}]
    set aligned_south [place_aligned_pins [ports_matching arr_*] south M5 $rowbuf_inst \
                         {arr_out_ aout_ arr_in_ ain_}]
    set data_from $die_width
    foreach name $aligned_north {
      if {[string match *_data* $name]} {
        set data_from [expr {min($data_from, [micron [[[$block findBTerm $name] getBBox] xMin]])}]
      }
    }
    # Data wires in line with the sensor cross it on M7, above the
    # keep-out's M1 to M5 blockages and below its M8 grid

    set north [ports_matching {core_clk core_rst_n test_mode scan_* l2_*}]
    set north [lmap port $north {
      if {[lsearch -exact $aligned_north $port] < 0} {set port} else continue
    }]
    set south [lmap port [ports_matching arr_*] {
      if {[lsearch -exact $aligned_south $port] < 0} {set port} else continue
    }]
    set band_bottom [expr {$core_top - $band}]
    place_edge_pins $north north {M7} [expr {$core_left + 2.0}] [expr {$data_from - 2.0}]
    place_edge_pins $south south {M7} $rowbuf_x [expr {$rowbuf_x + $rowbuf_width}]
    place_edge_pins [ports_matching disp_*] west {M4 M6} $band_bottom $core_top
    place_edge_pins [ports_matching ring_*] east {M4 M6} $band_bottom $core_top
  }
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 46 "Ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Taps and ties
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master

# A row segment with no tap of its own gets one, so that its cells stay
# within the 30 um tap reach
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set inside 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set inside 1
        break
      }
    }
  }
  if {!$inside && [$box dx] >= [[$db findMaster $tap_master] getWidth]} {
    set tap [odb::dbInst_create $block [$db findMaster $tap_master] TAP_ADDED_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 47 "Added $added taps to row segments that had none."

# One tie cell per constant input
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master -> kind] && ![dict exists $tie_masters $master]} {
    dict set tie_masters $master [expr {$kind eq "LO" ? "L" : "H"}]
  }
}
dict for {master port} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout -separation 0 $library/$master/$port
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap $block scan_en

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

# Floorplan report
set free_area [expr {$core_width * $core_height - [macro_keepout_area $block]}]
set report [open $level_dir/reports/2_floorplan.rpt w]
puts $report [format "die                 %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area           %.1f um2" $cell_area]
puts $report [format "macro area          %.1f um2" $macro_area]
puts $report [format "start utilization   %.2f %%" [expr {100 * $cell_area / $free_area}]]
if {$level eq "tou_top"} {
  puts $report [format "side channels       %.3f um" $side_channel]
  puts $report [format "bank channel        %.3f um" [expr {$upper_y - $bank_height - [snap_up $core_bottom $grid_y]}]]
  puts $report [format "sensor keep-out     %.3f %.3f %.3f %.3f um" {*}$keepout]
}
close $report
puts [exec cat $level_dir/reports/2_floorplan.rpt]

write_db $level_dir/2_floorplan.odb
