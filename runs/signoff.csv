name,figure,value
ibc_slice,bench_bist_cycles,2583
ibc_slice,bench_block16_cycles,479
ibc_slice,cell_area_um2,6958.89
ibc_slice,core_area_um2,17518.2
ibc_slice,die_area_um2,17805.8
ibc_slice,excepted_endpoints,0
ibc_slice,exceptions,5
ibc_slice,hold_slack_ns,0.004539
ibc_slice,period_ns,0.943
ibc_slice,power_mw,51.5487
ibc_slice,setup_slack_ns,0.008276
ibc_slice,synth_cells,46965
ibc_slice,timed_endpoints,38966
ibc_slice,wire_length_um,282986
ibc_top,bench_bist_cycles,2583
ibc_top,bench_block16_cycles,479
ibc_top,cell_area_um2,4219.42
ibc_top,core_area_um2,89987.3
ibc_top,die_area_um2,91300.2
ibc_top,excepted_endpoints,160
ibc_top,exceptions,7
ibc_top,hold_slack_ns,0.01028
ibc_top,period_ns,0.943
ibc_top,power_mw,219.666
ibc_top,setup_slack_ns,0.014725
ibc_top,synth_cells,16851
ibc_top,timed_endpoints,34406
ibc_top,wire_length_um,463273
