# The top's power in the 1.0 GHz part: the layout of signoff/wallaroo.toml in func, on the
# workload run at the design file's 1.0 ns; run with --only power (make power-10)
#
# Each tile copy counts with the tile's power at 1.0 GHz. Sign-off did not take it from the
# tile's power-only run named as the macro's report (the top read 29.4 mW without the tiles),
# so make power-10-tile writes that run's figure as macro_mw.tile into the second file.
include = ["signoff/wallaroo.limits.toml", "build/signoff/tile_power10_macro.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/wallaroo/synth.v"
def = "build/wallaroo/final.def"
gds = "build/wallaroo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wallaroo_func.sdc"]

# The design file's workload run asks for 0.908 ns, the func11 period. Named by its plusargs
# without +period_ns, it runs at the 1.0 ns that sign-off appends.
[power]
mode = "func"
workload = "+test=workload +ident=49545507"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "tile"
lef = "build/tile/views/tile.lef"
gds = "build/tile/views/tile.gds"
lib = { slow = "build/tile/views/tile_slow.lib", typical = "build/tile/views/tile_typical.lib", fast = "build/tile/views/tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
