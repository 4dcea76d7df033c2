name,figure,value
tile,bench_latency_cycles,95
tile,bench_latency_e0_cycles,91
tile,bench_latency_e1_cycles,91
tile,bench_latency_e2_cycles,95
tile,bench_latency_e3_cycles,95
tile,bench_latency_w0_cycles,91
tile,bench_latency_w1_cycles,91
tile,bench_latency_w2_cycles,95
tile,bench_latency_w3_cycles,95
tile,bench_ray_interval_cycles,5
tile,bench_turnaround_cycles,75
tile,bench_turnaround_e0_cycles,73
tile,bench_turnaround_e1_cycles,73
tile,bench_turnaround_e2_cycles,75
tile,bench_turnaround_e3_cycles,75
tile,bench_turnaround_w0_cycles,73
tile,bench_turnaround_w1_cycles,73
tile,bench_turnaround_w2_cycles,75
tile,bench_turnaround_w3_cycles,75
tile,cell_area_um2,2995.49
tile,core_area_um2,5076.64
tile,die_area_um2,5297.03
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.011922
tile,period_ns,1
tile,power_mw,5.56244
tile,setup_slack_ns,0.055786
tile,synth_cells,15037
tile,timed_endpoints,32220
tile,wire_length_um,114555
wallaroo,bench_latency_cycles,95
wallaroo,bench_latency_e0_cycles,91
wallaroo,bench_latency_e1_cycles,91
wallaroo,bench_latency_e2_cycles,95
wallaroo,bench_latency_e3_cycles,95
wallaroo,bench_latency_w0_cycles,91
wallaroo,bench_latency_w1_cycles,91
wallaroo,bench_latency_w2_cycles,95
wallaroo,bench_latency_w3_cycles,95
wallaroo,bench_ray_interval_cycles,5
wallaroo,bench_turnaround_cycles,75
wallaroo,bench_turnaround_e0_cycles,73
wallaroo,bench_turnaround_e1_cycles,73
wallaroo,bench_turnaround_e2_cycles,75
wallaroo,bench_turnaround_e3_cycles,75
wallaroo,bench_turnaround_w0_cycles,73
wallaroo,bench_turnaround_w1_cycles,73
wallaroo,bench_turnaround_w2_cycles,75
wallaroo,bench_turnaround_w3_cycles,75
wallaroo,cell_area_um2,7031.95
wallaroo,core_area_um2,76332.8
wallaroo,die_area_um2,77976
wallaroo,excepted_endpoints,2104
wallaroo,exceptions,19
wallaroo,hold_slack_ns,0.005448
wallaroo,max_delays_ns,1.909
wallaroo,outline_aspect,6
wallaroo,period_ns,1
wallaroo,power_mw,74.9847
wallaroo,setup_slack_ns,0.026314
wallaroo,synth_cells,32577
wallaroo,timed_endpoints,107544
wallaroo,wire_length_um,725412
