# ============================================================================
# sta_common.tcl : Cell views and parasitics checks for OpenSTA
# ============================================================================

# The caller defines fail.

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1
# while its arcs keep their when condition, which leaves every gated flop
# unclocked in shift. The sequential views are read from copies without it.
proc read_cell_liberty {corner copy_dir} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $copy_dir
  foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz

    set seq_name asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    set input  [open $lib_dir/$seq_name]
    set text   [read $input]
    close $input
    if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
      fail "no clock gate condition found in $seq_name"
    }
    set output [open $copy_dir/$seq_name w]
    puts -nonewline $output $text
    close $output
    read_liberty $copy_dir/$seq_name
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Counts the loaded drivers that report_parasitic_annotation lists without
# parasitics, and those with only some. A port or pin that drives nothing,
# such as a reserved descriptor bit, has no net to extract.
proc unannotated_drivers {annotation} {
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
          count listed partial]} {
    fail "the parasitic annotation report could not be read"
  }
  set unannotated 0
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
  return [list $unannotated $partial]
}
