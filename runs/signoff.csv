name,figure,value
ibc_slice,bench_bist_cycles,2583
ibc_slice,bench_block16_cycles,479
ibc_slice,cell_area_um2,6982.83
ibc_slice,core_area_um2,17504.7
ibc_slice,die_area_um2,17792.3
ibc_slice,excepted_endpoints,0
ibc_slice,exceptions,5
ibc_slice,hold_slack_ns,0.004074
ibc_slice,period_ns,0.943
ibc_slice,power_mw,51.4619
ibc_slice,setup_slack_ns,0.012704
ibc_slice,synth_cells,46501
ibc_slice,timed_endpoints,38966
ibc_slice,wire_length_um,277733
ibc_top,bench_bist_cycles,2583
ibc_top,bench_block16_cycles,479
ibc_top,cell_area_um2,4076.32
ibc_top,core_area_um2,89930.8
ibc_top,die_area_um2,91243.3
ibc_top,excepted_endpoints,160
ibc_top,exceptions,7
ibc_top,hold_slack_ns,-0.001287
ibc_top,period_ns,0.943
ibc_top,power_mw,218.658
ibc_top,setup_slack_ns,0.022541
ibc_top,synth_cells,16851
ibc_top,timed_endpoints,34406
ibc_top,wire_length_um,452640
