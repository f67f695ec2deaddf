name,figure,value
wlx_tile,bench_lane_segment_cycles,14.21
wlx_tile,bench_segment_latency_cycles,96
wlx_tile,cell_area_um2,8725.75
wlx_tile,core_area_um2,15424.5
wlx_tile,die_area_um2,15601.8
wlx_tile,excepted_endpoints,0
wlx_tile,exceptions,2
wlx_tile,hold_slack_ns,0.005538
wlx_tile,period_ns,0.889
wlx_tile,power_mw,27.7219
wlx_tile,setup_slack_ns,0.021468
wlx_tile,synth_cells,56070
wlx_tile,timed_endpoints,36772
wlx_tile,wire_length_um,358752
wlx_tile_1200,bench_lane_segment_cycles,14.21
wlx_tile_1200,bench_segment_latency_cycles,96
wlx_tile_1200,cell_area_um2,8723.05
wlx_tile_1200,core_area_um2,15424.5
wlx_tile_1200,die_area_um2,15601.8
wlx_tile_1200,excepted_endpoints,0
wlx_tile_1200,exceptions,2
wlx_tile_1200,hold_slack_ns,0.006111
wlx_tile_1200,period_ns,0.833
wlx_tile_1200,power_mw,29.705
wlx_tile_1200,setup_slack_ns,0.01968
wlx_tile_1200,synth_cells,56305
wlx_tile_1200,timed_endpoints,36772
wlx_tile_1200,wire_length_um,356956
wlx_top,bench_lane_segment_cycles,14.21
wlx_top,bench_segment_latency_cycles,96
wlx_top,cell_area_um2,5745.76
wlx_top,core_area_um2,285685
wlx_top,die_area_um2,286654
wlx_top,excepted_endpoints,1420
wlx_top,exceptions,15
wlx_top,hold_slack_ns,0.011376
wlx_top,max_delays_ns,0.889
wlx_top,period_ns,0.889
wlx_top,power_mw,240.739
wlx_top,setup_slack_ns,0.004265
wlx_top,synth_cells,20097
wlx_top,timed_endpoints,33074
wlx_top,wire_length_um,595888
wlx_top_compact,bench_lane_segment_cycles,14.21
wlx_top_compact,bench_segment_latency_cycles,96
wlx_top_compact,cell_area_um2,5582.39
wlx_top_compact,core_area_um2,214208
wlx_top_compact,die_area_um2,214991
wlx_top_compact,excepted_endpoints,1420
wlx_top_compact,exceptions,15
wlx_top_compact,hold_slack_ns,0.010151
wlx_top_compact,max_delays_ns,0.889
wlx_top_compact,period_ns,0.889
wlx_top_compact,power_mw,239.707
wlx_top_compact,setup_slack_ns,0.012527
wlx_top_compact,synth_cells,20097
wlx_top_compact,timed_endpoints,33074
wlx_top_compact,wire_length_um,502518
wlx_top_compact_1200,bench_lane_segment_cycles,14.21
wlx_top_compact_1200,bench_segment_latency_cycles,96
wlx_top_compact_1200,cell_area_um2,5538.87
wlx_top_compact_1200,core_area_um2,214208
wlx_top_compact_1200,die_area_um2,214991
wlx_top_compact_1200,excepted_endpoints,1458
wlx_top_compact_1200,exceptions,15
wlx_top_compact_1200,hold_slack_ns,0.010884
wlx_top_compact_1200,max_delays_ns,0.833
wlx_top_compact_1200,period_ns,0.833
wlx_top_compact_1200,power_mw,256.253
wlx_top_compact_1200,setup_slack_ns,0.005001
wlx_top_compact_1200,synth_cells,19994
wlx_top_compact_1200,timed_endpoints,33074
wlx_top_compact_1200,wire_length_um,500542
