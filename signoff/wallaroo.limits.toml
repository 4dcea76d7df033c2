# Wallaroo-ITU top level: limits from the specification

kind = "block"
kit = "asap7"

# planned 18,000 cells of the top's own; ceiling at twice that
cells = 36000

# share of the 2% static drop that falls in the top
[limits]
ir_drop_pct = 1.5

# top signals to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counts as 2.5 mW
[power]
macro_mw.fakeram_256x128 = 2.5

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# core clock, functional at the 1.1 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func11"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# fabric clock, functional, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# fabric clock at the 1.1 GHz grade, unchanged at 500 MHz
[[timing.clock]]
name = "hclk"
modes = ["func11"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# fabric clock, scan shift
[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ray input from traversal
[[timing.port]]
name = ["ray_in_*"]
modes = ["func", "func11"]
input_pct = [0, 45]
output_pct = [0, 45]

# result to intersection
[[timing.port]]
name = ["result_*"]
modes = ["func", "func11"]
input_pct = [0, 40]
output_pct = [0, 40]

# keyframe write port from instance fetch, which is far away
[[timing.port]]
name = ["key_*"]
modes = ["func", "func11"]
input_pct = [0, 55]
output_pct = [0, 55]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "func11"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one ray every 5 cycles in steady state, with two FMA pipes per tile
[[goal]]
figure = "bench_ray_interval_cycles"
max = 5.0

# at most 120 cycles from input handshake to result, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 120

# outline at RTL freeze: 684 x 114 um, four tiles at 58% to each side of the
# center, with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 78750

# a 6:1 rectangle, within 3%, from the die's measured width and height
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 5.8
max = 6.2
