# Wallaroo-ITU tile partition: limits from the specification

kind = "block"
kit = "asap7"

# planned 26,000 cells at first; the first synthesis at the largest FMA_PIPES (2)
# counted 16,087, so the planned size is corrected to 16,000, ceiling at twice that
cells = 32000

# share of the 2% static drop that falls inside a tile
[limits]
ir_drop_pct = 0.5

# tiles route on M1 to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock, functional at the 1.1 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func11"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline at RTL freeze: 54.6 x 96.9 um, the tile's cells at 58% of the core,
# with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 5350
