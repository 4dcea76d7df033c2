name,figure,value
tile,bench_latency_cycles,91
tile,bench_ray_interval_cycles,5
tile,cell_area_um2,3066.42
tile,core_area_um2,5076.64
tile,die_area_um2,5297.03
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.010494
tile,period_ns,1
tile,power_mw,6.86442
tile,setup_slack_ns,0.039165
tile,synth_cells,16087
tile,timed_endpoints,20104
tile,wire_length_um,123189
wallaroo,bench_latency_cycles,91
wallaroo,bench_ray_interval_cycles,5
wallaroo,cell_area_um2,7327.79
wallaroo,core_area_um2,76332.8
wallaroo,die_area_um2,77976
wallaroo,excepted_endpoints,1250
wallaroo,exceptions,13
wallaroo,hold_slack_ns,0.006241
wallaroo,max_delays_ns,1
wallaroo,outline_aspect,6
wallaroo,period_ns,1
wallaroo,power_mw,104.474
wallaroo,setup_slack_ns,0.03704
wallaroo,synth_cells,33785
wallaroo,timed_endpoints,66764
wallaroo,wire_length_um,745987
