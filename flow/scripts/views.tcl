# ============================================================================
# views.tcl : Partition abstract and timing view, one corner
# ============================================================================

# The SDC leaves out set_driving_cell when TOU_WRITE_VIEWS is set, because
# write_timing_model would count the driver into every arc
set ::env(TOU_WRITE_VIEWS) 1

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

# Final database unless an earlier stage is named. The views of the routed
# database (VIEW_SOURCE=5_route, PARTITION_VIEWS=views_route) serve the
# top's stages up to detailed routing; the final views serve the rest.
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $level_dir/$source_stage.odb
set ::clock_tree_built [expr {$source_stage ne "4_place"}]
read_constraints $sdc_file $level_dir/reports/${partition_views}_constraints_$corner_lower.rpt
set_wire_parasitics

# Routed wires are extracted, earlier ones estimated
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $source_stage] || $source_stage in {5_route 5_eco}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The top adds its own clock latency, so the view carries none
set_clock_latency -source 0 [all_clocks]

# Timing view
set views_dir $level_dir/$partition_views
file mkdir $views_dir
write_timing_model -library_name ${level}_$corner_lower -cell_name $level $views_dir/${level}_$corner_lower.lib

# The abstract comes from the slow session. It is replaced only when its
# content changes, because the top's floorplan reads nothing else.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.new
  if {[file exists $views_dir/$level.lef] && ![catch {exec cmp -s $views_dir/$level.lef.new $views_dir/$level.lef}]} {
    file delete $views_dir/$level.lef.new
  } else {
    file rename -force $views_dir/$level.lef.new $views_dir/$level.lef
  }
}
