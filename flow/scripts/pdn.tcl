# ============================================================================
# pdn.tcl : Power grid, bumps and supply checks
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

# Database and units
read_db $level_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set supplies {VDD VSS}

if {$level eq "tou_top"} {
  add_global_connection -net VDD_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SNS$} -power
  add_global_connection -net VSS_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VSS_SNS$} -ground
  lappend supplies VDD_SNS VSS_SNS
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6, and the M6 straps become the
# supply pins that the top reaches from M7
if {$level ne "tou_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The SRAMs obstruct M1 to M4 only, so the M5 straps cross them and
  # meet their M4 rails
  set sram_masters [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {[$inst getMaster] getName} else continue
  }]]
  define_pdn_grid -macro -name srams -cells $sram_masters \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid srams -layers {M4 M5}

  pdngen
}

# ----------------------------------------------------------------------------
# Top grid and bumps
# ----------------------------------------------------------------------------

if {$level eq "tou_top"} {
  source [file dirname [info script]]/pdn_top.tcl
}

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

# Cells are not placed yet, so only the fixed ones are held to the grid
check_supplies $block $supplies -floorplanning
write_db $level_dir/3_pdn.odb
