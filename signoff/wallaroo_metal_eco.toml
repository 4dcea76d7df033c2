# Trial metal-only ECO of the routed 1.2 top, outside the release
# make metal-eco-signoff runs frozen, equiv and routing on it, each alone.
include = ["signoff/wallaroo.limits.toml", "flow/wallaroo/bumps.toml"]
design = "design.json"
patience = 4

# the revision's netlist, synthesized from its RTL, and the rewired layout
[files]
synth = "build/metal_eco/synth.v"
def = "build/metal_eco/final.def"
gds = "build/metal_eco/final.gds"

# Only metal and vias may change: every cell, fill included, keeps its master and place.
[frozen]
start = "build/wallaroo/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only revision of the 1.2 base: tie cells and spares are rewired, no cell is added, removed or moved"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
