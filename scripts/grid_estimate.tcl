# ============================================================================
# grid_estimate.tcl : The top grid's drop with the partitions' power alone
# ============================================================================

# An estimate with OpenROAD's grid solver (analyze_power_grid), for judging
# a change to the top's grid at its power grid stage, before any routing.
# Sign-off's own ir check needs a routed top. The standard cells of the top
# are taken out, since they are not placed yet, and each partition draws
# the power given here at its supply pins. The figures are the solver's and
# are never taken for sign-off's.
#
#   env LEVEL=tou_top BUILD=build DB=build/tou_top/3_pdn.odb OUT=prefix \
#     openroad -no_init -exit scripts/grid_estimate.tcl
#
# ROWBUF_MW and BANK_MW give the partitions' power (default 53.3 and 18.9,
# from runs R1 and F5). OUT_VDD.csv and OUT_VSS.csv get the solver's
# voltage at each instance's supply pin.

source flow/scripts/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr taken
  }
}
puts "grid_estimate: $taken standard cells taken out"

set rowbuf_mw [expr {[info exists ::env(ROWBUF_MW)] ? $::env(ROWBUF_MW) : 53.3}]
set bank_mw   [expr {[info exists ::env(BANK_MW)] ? $::env(BANK_MW) : 18.9}]
set_wire_parasitics
set_pdnsim_inst_power -inst u_rowbuf -power [expr {$rowbuf_mw / 1000.0}]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set_pdnsim_inst_power -inst $bank -power [expr {$bank_mw / 1000.0}]
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT)_$net.csv
}
