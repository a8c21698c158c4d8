# ============================================================================
# global_place.tcl : Global placement, port flops and scan chains
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/geometry.tcl

# Database and constraints
read_db $level_dir/3_pdn.odb
read_constraints $sdc_file $level_dir/reports/4_gpl_constraints.rpt
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Density a few points above the cells' share of the free rows
# (settings(LEVEL,density_margin)), and at least 0.6 so that the sparse top
# keeps its logic near what it serves
set movable_area 0
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set movable_area [expr {$movable_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set density_margin [expr {[info exists ::env(GPL_DENSITY_MARGIN)] ? $::env(GPL_DENSITY_MARGIN) : $settings($level,density_margin)}]
set density [expr {min(0.92, max(0.6, $movable_area / $row_area + $density_margin))}]
utl::info FLW 62 [format "Global placement density %.2f." $density]

# Timing-driven mode resizes and buffers while it weighs nets but keeps
# none of it, so the netlist stays as synthesized until repair
set timing_args [expr {$gpl_timing_driven ? {-timing_driven -keep_resize_below_overflow 0} : {}}]
global_placement -density $density -routability_driven {*}$timing_args

# ----------------------------------------------------------------------------
# Port flops
# ----------------------------------------------------------------------------

proc pin_distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Registered top ports get their flop 2 um inside the pin. Detailed
# placement then legalizes them with the rest.
if {$level eq "tou_top"} {
  set inset  [expr {2 * $dbu}]
  set die    [$block getDieArea]
  set pulled 0
  set unregistered {}
  foreach pattern $settings(tou_top,registered_ports) {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set found [port_flops $bterm]
      if {$found eq {}} {
        lappend unregistered [$bterm getName]
        continue
      }
      lassign $found flops cells
      if {[llength $cells] > 3} {
        set cells {}
      }
      set box [$bterm getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2}]
      set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      # Up to four flops come to the pin together, of more only the nearest
      if {[llength $flops] > 4} {
        set nearest [lindex $flops 0]
        foreach flop $flops {
          if {[pin_distance $flop $x $y] < [pin_distance $nearest $x $y]} {
            set nearest $flop
          }
        }
        set flops [list $nearest]
      }
      if {[$box yMax] >= [$die yMax]} {
        set y [expr {$y - $inset}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set y [expr {$y + $inset}]
      } elseif {[$box xMin] <= [$die xMin]} {
        set x [expr {$x + $inset}]
      } else {
        set x [expr {$x - $inset}]
      }
      foreach inst [concat $cells $flops] {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      }
      incr pulled
    }
  }
  utl::info FLW 61 "Moved $pulled port flops next to their pins."
  if {[llength $unregistered] > 0} {
    utl::warn FLW 60 "Ports with no flop behind them (unused or constant): $unregistered"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitch, then hold the new paths to the constraints
scan_stitch $block $settings($level,chains) $level_dir/reports/scan_chains.txt
check_timing_setup $level_dir/reports/4_gpl_check_setup.rpt

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_macros $block $settings($level,macro_orient)
check_supplies $block [expr {$level eq "tou_top" ? {VDD VSS VDD_SNS VSS_SNS} : {VDD VSS}}] -floorplanning

# Placed figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $level_dir/4_gpl.odb
