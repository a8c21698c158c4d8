# ============================================================================
# setup.tcl : Paths, views and libraries for every stage
# ============================================================================

set level      $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level_dir  $build_root/$level
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_file   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$level_dir/1_synth.sdc"}]

# Folder of the partitions' views under each partition's build folder. The
# top's stages up to detailed routing read the views of the routed
# partitions (views_route), so that they need not wait for the partitions'
# ECO stages; its ECO stage and everything after it read the final views
# (views). A partition's view sessions write into the folder named here.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "views"}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $threads
file mkdir $level_dir/logs $level_dir/reports

source [file dirname [info script]]/settings.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# The bank's shape depends on the row buffer's width, so both partitions
# read both SRAM views
switch $level {
  tou_bank -
  tou_rowbuf {
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    read_lef $platform_dir/lef/fakeram_256x64.lef
  }
  tou_top {
    read_lef views/tou_sensor.lef
    foreach partition {tou_bank tou_rowbuf} {
      read_lef $build_root/$partition/$partition_views/$partition.lef
    }
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The kit's Liberty files repeat one harmless warning for every flavor
utl::suppress_message STA 1212

# One corner a session unless CORNERS names several. Repair stages load the
# slow and the fast corner together, so that hold is fixed where it binds.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner_lower [string tolower $corner]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}

proc read_corner_liberty {corner_name file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner [string tolower $corner_name] $file
  } else {
    read_liberty $file
  }
}

foreach view_corner $corners {
  set view_lower [string tolower $view_corner]
  foreach flavor {LVT RVT SLVT} {
    read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_AO_${flavor}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${view_corner}_nldm_220122.lib.gz
    read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_OA_${flavor}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${view_corner}_nldm_220123.lib
  }

  # The SRAM models have a typical view only
  switch $level {
    tou_bank {
      read_corner_liberty $view_corner $lib_dir/fakeregfile_128x64.lib
    }
    tou_rowbuf {
      read_corner_liberty $view_corner $lib_dir/fakeram_256x64.lib
    }
    tou_top {
      read_corner_liberty $view_corner views/tou_sensor_$view_lower.lib
      foreach partition {tou_bank tou_rowbuf} {
        read_corner_liberty $view_corner $build_root/$partition/$partition_views/${partition}_$view_lower.lib
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl

  # M8 and M9 carry the top's mesh and have no resistance in the platform,
  # which stops the drop analysis, so give them the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock nets are taken on M5, whose resistance is near 19 ohm/um
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Global routing layers
# ----------------------------------------------------------------------------

# M1 carries only the rails and cell pins. Part of every layer is held back
# for the detailed router (settings(LEVEL,grt_adjustment): one value for
# every layer, or layer and value pairs; GRT_ADJUSTMENT overrides it).
# Clock nets keep to the level's clock layers where it names them.
#
# The global router closes the top routing layer over a macro whose layer
# below is obstructed, as a single layer cannot uncross wires there. With
# M7 as the top's top layer and the partitions obstructing M1 to M6, no
# wire crossed a partition: the south strip's clock went round the row
# buffer through the east channel instead of straight down on M7, and its
# leaf buffers saw 320 ps of slew. The layer above (settings(LEVEL,
# grt_cover_layer)) is named as the router's top layer at no capacity, so
# that M7 stays open over the partitions and no route is put on the layer
# above it; the detailed router keeps to the level's own layers.
proc set_global_routing_layers {} {
  set top_layer $::settings($::level,top_layer)
  set clock_layers [expr {[info exists ::settings($::level,clock_layers)] ? $::settings($::level,clock_layers) : "$::min_signal_layer-$top_layer"}]
  set adjustments [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : $::settings($::level,grt_adjustment)}]
  if {[info exists ::settings($::level,grt_cover_layer)]} {
    set cover_layer $::settings($::level,grt_cover_layer)
    lassign [split $clock_layers -] clock_bottom
    set_routing_layers -signal $::min_signal_layer-$cover_layer -clock $clock_bottom-$cover_layer
  } else {
    set_routing_layers -signal $::min_signal_layer-$top_layer -clock $clock_layers
  }
  if {[llength $adjustments] == 1} {
    set_global_routing_layer_adjustment $::min_signal_layer-$top_layer $adjustments
  } else {
    foreach {layer adjustment} $adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  if {[info exists cover_layer]} {
    set_global_routing_layer_adjustment $cover_layer 1.0
  }
}
