name,figure,value
scc,bench_encode_lanes,2
scc,bench_hit_latency_max,6
scc,bench_quad_rate_pct,100
scc,bench_tile_encode_cycles,8
scc,cell_area_um2,24125.3
scc,core_area_um2,80857.5
scc,die_area_um2,83481.6
scc,excepted_endpoints,4
scc,exceptions,6
scc,hold_slack_ns,-0.043201
scc,max_delays_ns,10.888
scc,period_ns,0.888
scc,power_mw,131.932
scc,setup_slack_ns,-0.279716
scc,synth_cells,170907
scc,tile_encode_lane_cycles,16
scc,timed_endpoints,99844
scc,wire_length_um,1.93486e+06
