name,figure,value
wlx_tile,bench_lane_segment_cycles,14.17
wlx_tile,bench_segment_latency_cycles,95
wlx_tile,cell_area_um2,8862.48
wlx_tile,core_area_um2,15424.5
wlx_tile,die_area_um2,15601.8
wlx_tile,excepted_endpoints,0
wlx_tile,exceptions,2
wlx_tile,hold_slack_ns,0.008799
wlx_tile,period_ns,0.889
wlx_tile,power_mw,28.5188
wlx_tile,setup_slack_ns,0.017085
wlx_tile,synth_cells,56070
wlx_tile,timed_endpoints,36772
wlx_tile,wire_length_um,362084
