# The tile's power in the 1.0 GHz part: the layout of signoff/tile.toml in func, on the
# workload run at the design file's 1.0 ns; run with --only power
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

# The design file's workload run asks for 0.908 ns, the func11 period. Named by its plusargs
# without +period_ns, it runs at the 1.0 ns that sign-off appends.
[power]
mode = "func"
workload = "+test=workload +ident=49545507"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
