name,figure,value
tse_tile,bench_mac_rows,8
tse_tile,bench_pixel_cycles,288
tse_tile,cell_area_um2,3310.07
tse_tile,core_area_um2,8817.98
tse_tile,die_area_um2,9217.48
tse_tile,excepted_endpoints,0
tse_tile,exceptions,4
tse_tile,hold_slack_ns,0.006047
tse_tile,period_ns,0.909
tse_tile,power_mw,40.1743
tse_tile,setup_slack_ns,0.03553
tse_tile,synth_cells,23784
tse_tile,timed_endpoints,9140
tse_tile,wire_length_um,115116
tse_tile_1200,bench_mac_rows,8
tse_tile_1200,bench_pixel_cycles,288
tse_tile_1200,cell_area_um2,3369.28
tse_tile_1200,core_area_um2,8817.98
tse_tile_1200,die_area_um2,9217.48
tse_tile_1200,excepted_endpoints,0
tse_tile_1200,exceptions,4
tse_tile_1200,hold_slack_ns,0.003677
tse_tile_1200,period_ns,0.833
tse_tile_1200,power_mw,43.9233
tse_tile_1200,setup_slack_ns,0.020199
tse_tile_1200,synth_cells,23784
tse_tile_1200,timed_endpoints,9140
tse_tile_1200,wire_length_um,114522
tse_top,bench_mac_rows,8
tse_top,bench_pixel_cycles,288
tse_top,cell_area_um2,5246.5
tse_top,core_area_um2,59594.4
tse_top,die_area_um2,59594.4
tse_top,excepted_endpoints,1752
tse_top,exceptions,14
tse_top,hold_slack_ns,0.008409
tse_top,max_delays_ns,0.9
tse_top,period_ns,0.909
tse_top,pixel_cycles_at_8_rows,288
tse_top,power_mw,206.99
tse_top,setup_slack_ns,0.056073
tse_top,synth_cells,33931
tse_top,timed_endpoints,28676
tse_top,wire_length_um,335311
tse_top_1200,bench_mac_rows,8
tse_top_1200,bench_pixel_cycles,288
tse_top_1200,cell_area_um2,5249.78
tse_top_1200,core_area_um2,59594.4
tse_top_1200,die_area_um2,59594.4
tse_top_1200,excepted_endpoints,1752
tse_top_1200,exceptions,14
tse_top_1200,hold_slack_ns,0.009011
tse_top_1200,max_delays_ns,0.8
tse_top_1200,period_ns,0.833
tse_top_1200,pixel_cycles_at_8_rows,288
tse_top_1200,power_mw,226.078
tse_top_1200,setup_slack_ns,0.017292
tse_top_1200,synth_cells,33933
tse_top_1200,timed_endpoints,28680
tse_top_1200,wire_length_um,336804
tse_top_rev1,bench_mac_rows,8
tse_top_rev1,bench_pixel_cycles,288
tse_top_rev1,cell_area_um2,5233.18
tse_top_rev1,core_area_um2,59594.4
tse_top_rev1,die_area_um2,59594.4
tse_top_rev1,excepted_endpoints,1752
tse_top_rev1,exceptions,14
tse_top_rev1,hold_slack_ns,0.008471
tse_top_rev1,max_delays_ns,0.9
tse_top_rev1,period_ns,0.909
tse_top_rev1,pixel_cycles_at_8_rows,288
tse_top_rev1,power_mw,207.046
tse_top_rev1,setup_slack_ns,0.019716
tse_top_rev1,synth_cells,33936
tse_top_rev1,timed_endpoints,28652
tse_top_rev1,wire_length_um,336210
