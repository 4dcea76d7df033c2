# Top level of the transform unit
include = "signoff/wallaroo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wallaroo/synth.v"
def = "build/wallaroo/final.def"
gds = "build/wallaroo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wallaroo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wallaroo_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "tile"
lef = "build/tile/views/tile.lef"
gds = "build/tile/views/tile.gds"
lib = { slow = "build/tile/views/tile_slow.lib", typical = "build/tile/views/tile_typical.lib", fast = "build/tile/views/tile_fast.lib" }

# both reset pins go straight into their own two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# scan ports, timed in both modes
[[timing.port]]
name = ["scan_in*"]
input_ns = [0, 0.4]

# set by the tester long before capture, and held constant in shift mode
[[timing.port]]
name = ["scan_en"]
input_ns = [0, 0.1]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0, 0.4]

# functional ports keep their shares of the period in shift mode
[[timing.port]]
name = ["ray_in_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["key_*"]
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
