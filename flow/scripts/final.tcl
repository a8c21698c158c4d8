# ============================================================================
# final.tcl : Fill, final database, netlist and picture
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/repair.tcl

read_db $level_dir/5_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floating constants
# ----------------------------------------------------------------------------

# The RTL ties scan_out low through a tie cell and a buffer, and the stitch
# moves the port to the chain. The old net keeps its name and its driver, so
# a netlist written from the database drives the port twice. Such trees of a
# tie cell and buffers that reach no load are removed with their wires.
proc constant_tree {inst} {
  set tree [list $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
        return {}
      }
      set below [constant_tree [$load getInst]]
      if {$below eq {}} {
        return {}
      }
      lappend tree {*}$below
    }
  }
  return $tree
}

set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties [$inst getName]
  }
}
set removed 0
foreach name $ties {
  foreach inst [constant_tree [$block findInst $name]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 90 "Removed $removed tie cells and buffers that drive no load."

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps first, fillers in what is left. Both carry only the rails in
# metal, so the routed wires stay clean. The gaps lie between cells of all
# three threshold voltages, and the placer fills each with cells of the same
# implant, so every size comes in L, R and SL.
set fill_masters {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavor {L R SL} {
    lappend fill_masters ${size}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
check_legal_placement
check_supplies $block [expr {$level eq "tou_top" ? {VDD VSS VDD_SNS VSS_SNS} : {VDD VSS}}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $level_dir/6_final.odb
write_def     $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# Picture of the whole die
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 1200 $level_dir/6_final.png
