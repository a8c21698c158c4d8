# ============================================================================
# detail_route.tcl : Detailed routing
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $level_dir/5_grt.odb

set top_layer $settings($level,top_layer)

# The search-and-repair iterations run from 0 to DRT_END_ITER (64 unless set), so
# that a routed database with its violations listed comes out in time. With
# DRT_CHUNKS above 1 the router runs that many times, each time on the
# wires that the last run left, and the database is written after each run,
# so that a run stopped early still leaves the last one's result.
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
set chunks   [expr {[info exists ::env(DRT_CHUNKS)] ? $::env(DRT_CHUNKS) : 1}]

# Clock nets keep to the level's clock layers where it names them
set clock_layers [expr {[info exists settings($level,clock_layers)] ? $settings($level,clock_layers) : "$min_signal_layer-$top_layer"}]
set_routing_layers -signal $min_signal_layer-$top_layer -clock $clock_layers

for {set chunk 1} {$chunk <= $chunks} {incr chunk} {
  utl::info FLW 97 "Detailed routing, run $chunk of $chunks, at most $end_iter iterations."
  detailed_route \
    -droute_end_iter $end_iter \
    -output_drc $level_dir/reports/5_route_drc.rpt \
    -save_guide_updates \
    -verbose 1
  write_db $level_dir/5_route.odb.part
  file rename -force $level_dir/5_route.odb.part $level_dir/5_route.odb
}
