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
tile,cell_area_um2,2972.05
tile,core_area_um2,5076.64
tile,die_area_um2,5297.03
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.009377
tile,period_ns,1
tile,power_mw,4.89523
tile,setup_slack_ns,0.047122
tile,synth_cells,14964
tile,timed_endpoints,20139
tile,wire_length_um,116449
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
wallaroo,cell_area_um2,7052.16
wallaroo,core_area_um2,76332.8
wallaroo,die_area_um2,77976
wallaroo,excepted_endpoints,1256
wallaroo,exceptions,13
wallaroo,hold_slack_ns,0.004889
wallaroo,max_delays_ns,1
wallaroo,outline_aspect,6
wallaroo,period_ns,1
wallaroo,power_mw,68.5573
wallaroo,setup_slack_ns,0.037861
wallaroo,synth_cells,32581
wallaroo,timed_endpoints,67769
wallaroo,wire_length_um,719099
