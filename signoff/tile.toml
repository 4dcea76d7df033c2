# Hardened tile partition, placed eight times at the top
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# The 1.2 base is laid out again with spare cells, and the top places the tile by its abstract
# of release 1.0.1, which release 1.1 kept.
[frozen]
start = "build/base/tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the new base keeps the tile's abstract of releases 1.0.1 and 1.1, so its places in the top stay valid"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

# the 1.1 GHz grade: the func constraints at 909 ps, for which the layout is closed
[[mode]]
name = "func11"
sdc = ["constraints/tile_func11.sdc"]

# Power is judged in the grade's mode, at its period, on the workload run at 0.908 ns, the
# longest period under 0.909 ns whose half is a whole picosecond in the bench's timescale.
[power]
mode = "func11"

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Tile ports: a tile pin sees up to about 260 um of repeated top wire from the
# nearest spine stage, about 266 ps at the slow corner, plus derate and skew between levels.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "feed_valid", "feed_data*", "pull"]
input_ns = [0, 0.35]

[[timing.port]]
name = ["done", "ret_valid", "ret_data*"]
output_ns = [0, 0.3]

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

# hand-off views that are committed under release/; make release builds them again
[[rebuilt]]
committed = "release/tile/tile.lef"
built = "build/release/tile/tile.lef"

[[rebuilt]]
committed = "release/tile/*.sdc"
built = "build/release/tile/*.sdc"

[[rebuilt]]
committed = "release/tile/*.lib"
built = "build/release/tile/*.lib"

[[rebuilt]]
committed = "release/tile/tile_shift.txt"
built = "build/release/tile/tile_shift.txt"

[[rebuilt]]
committed = "release/tile/scan/*"
built = "build/release/tile/scan/*"
