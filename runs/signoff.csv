name,figure,value
wlx_tile,bench_lane_segment_cycles,14.17
wlx_tile,bench_segment_latency_cycles,95
wlx_tile,cell_area_um2,8909.05
wlx_tile,core_area_um2,15424.5
wlx_tile,die_area_um2,15601.8
wlx_tile,excepted_endpoints,0
wlx_tile,exceptions,2
wlx_tile,hold_slack_ns,0.000999
wlx_tile,period_ns,0.889
wlx_tile,power_mw,28.37
wlx_tile,setup_slack_ns,0.026076
wlx_tile,synth_cells,55754
wlx_tile,timed_endpoints,36772
wlx_tile,wire_length_um,344061
