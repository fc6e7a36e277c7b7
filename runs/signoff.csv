name,figure,value
ibc_slice,bench_bist_cycles,2583
ibc_slice,bench_block16_cycles,479
ibc_slice,cell_area_um2,6671.09
ibc_slice,core_area_um2,17531.6
ibc_slice,die_area_um2,17819.3
ibc_slice,excepted_endpoints,0
ibc_slice,exceptions,5
ibc_slice,hold_slack_ns,0.00748
ibc_slice,period_ns,0.943
ibc_slice,power_mw,51.3176
ibc_slice,setup_slack_ns,0.011774
ibc_slice,synth_cells,47017
ibc_slice,timed_endpoints,38966
ibc_slice,wire_length_um,296892
ibc_top,bench_bist_cycles,2583
ibc_top,bench_block16_cycles,479
ibc_top,cell_area_um2,3884.27
ibc_top,core_area_um2,90043.7
ibc_top,die_area_um2,91357.1
ibc_top,excepted_endpoints,160
ibc_top,exceptions,5
ibc_top,hold_slack_ns,0.008281
ibc_top,period_ns,0.943
ibc_top,power_mw,218.532
ibc_top,setup_slack_ns,0.020802
ibc_top,synth_cells,16480
ibc_top,timed_endpoints,34222
ibc_top,wire_length_um,469793
ibc_top_eco1,bench_bist_cycles,2583
ibc_top_eco1,bench_block16_cycles,479
ibc_top_eco1,cell_area_um2,3911.33
ibc_top_eco1,core_area_um2,90043.7
ibc_top_eco1,die_area_um2,91357.1
ibc_top_eco1,excepted_endpoints,160
ibc_top_eco1,exceptions,7
ibc_top_eco1,hold_slack_ns,0.012193
ibc_top_eco1,period_ns,0.943
ibc_top_eco1,power_mw,218.491
ibc_top_eco1,setup_slack_ns,0.025703
ibc_top_eco1,synth_cells,16830
ibc_top_eco1,timed_endpoints,34214
ibc_top_eco1,wire_length_um,469332
