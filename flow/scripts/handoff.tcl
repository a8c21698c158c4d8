# ============================================================================
# handoff.tcl : Netlist, parasitics and constraints for hand-off
# ============================================================================

source [file dirname [info script]]/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(MODE)
set spef_file   $handoff_dir/$level.spef
file mkdir $handoff_dir

read_db $level_dir/6_final.odb
set_wire_parasitics

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The func session writes them and the shift session reads the SPEF back.
# The kit's extraction rules have one corner, so one SPEF serves SS and FF.
if {$mode eq "func"} {
  write_verilog $handoff_dir/$level.v
  write_verilog -include_pwr_gnd $handoff_dir/${level}_pg.v

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete -force $spef_file
  write_spef $spef_file
}
if {![file exists $spef_file]} {
  utl::error FLW 95 "No parasitics in $spef_file."
}
foreach view_corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner [string tolower $view_corner] $spef_file
  } else {
    read_spef $spef_file
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One mode a session, because exceptions and case analysis of an earlier
# read_sdc would stay. With the tree built, each port budget names the
# register nearest this layout's mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -digits 3 $handoff_dir/${level}_$mode.sdc
