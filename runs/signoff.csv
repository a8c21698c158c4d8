name,figure,value
tou_bank,bench_snoop_cycles,9
tou_bank,bench_tile_cycles,63.37
tou_bank,cell_area_um2,5873.71
tou_bank,core_area_um2,9661.73
tou_bank,die_area_um2,9876.05
tou_bank,excepted_endpoints,0
tou_bank,exceptions,1
tou_bank,hold_slack_ns,0.007047
tou_bank,period_ns,1.176
tou_bank,power_mw,19.0023
tou_bank,setup_slack_ns,0.023371
tou_bank,synth_cells,32240
tou_bank,timed_endpoints,30886
tou_bank,wire_length_um,281627
tou_rowbuf,bench_snoop_cycles,9
tou_rowbuf,bench_tile_cycles,63.37
tou_rowbuf,cell_area_um2,4783.61
tou_rowbuf,core_area_um2,14081.8
tou_rowbuf,die_area_um2,14359.9
tou_rowbuf,excepted_endpoints,0
tou_rowbuf,exceptions,1
tou_rowbuf,hold_slack_ns,0.008542
tou_rowbuf,period_ns,1.176
tou_rowbuf,power_mw,52.8744
tou_rowbuf,setup_slack_ns,-0.051388
tou_rowbuf,synth_cells,26753
tou_rowbuf,timed_endpoints,27048
tou_rowbuf,wire_length_um,346784
tou_top,bench_snoop_cycles,9
tou_top,bench_tile_cycles,62.11
tou_top,cell_area_um2,6441.21
tou_top,core_area_um2,86040.4
tou_top,die_area_um2,87435.6
tou_top,excepted_endpoints,238
tou_top,exceptions,11
tou_top,hold_slack_ns,-0.123545
tou_top,max_delays_ns,1.176
tou_top,period_ns,1.176
tou_top,power_mw,139.86
tou_top,setup_slack_ns,-0.071755
tou_top,synth_cells,32044
tou_top,timed_endpoints,36574
tou_top,wire_length_um,496029
