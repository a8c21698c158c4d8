# ============================================================================
# detail_route.tcl : Detailed routing
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/guides.tcl

read_db $level_dir/5_grt.odb

set top_layer $settings($level,top_layer)

# The search-and-repair iterations run from 0 to DRT_END_ITER (64 unless
# set, and the router stops earlier once no violation is left), so that a
# routed database with its violations listed can come out in time. The
# router cannot go on from a routed database: its iteration 0 rips up and
# routes every net again, which took as long as the first time on the row
# buffer's routed database, and stopped there after 8 minutes with DRT-1231
# on a scan pin that the first run had reached. A database that needs more
# iterations is routed again from global routing.
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]

# Clock nets keep to the level's clock layers where it names them
set clock_layers [expr {[info exists settings($level,clock_layers)] ? $settings($level,clock_layers) : "$min_signal_layer-$top_layer"}]
set_routing_layers -signal $min_signal_layer-$top_layer -clock $clock_layers

# Guides that stray far beyond their pins are replaced where GUIDE_REACH
# is set (guides.tcl)
confine_guides $guide_reach

utl::info FLW 97 "Detailed routing, at most $end_iter iterations."
detailed_route \
  -droute_end_iter $end_iter \
  -output_drc $level_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1
write_db $level_dir/5_route.odb.part
file rename -force $level_dir/5_route.odb.part $level_dir/5_route.odb
