# Top level of the transform unit
# the bump array that flow/wallaroo/bumps.tcl writes gives the supply sources
include = ["signoff/wallaroo.limits.toml", "flow/wallaroo/bumps.toml"]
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

# single control bits between clk and hclk, each through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_collect.busy", "u_counters.counter_acknowledge", "u_regs.control", "u_regs.counter_request"]
reason = "STATUS.BUSY into hclk, the counter handshake both ways and the CONTROL bits into clk"

# each domain's synchronized reset, synchronized again in the other domain
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.second_stage", "u_fabric_reset_sync.u_sync.second_stage", "u_spine_east.center_release_rst_n", "u_spine_west.center_release_rst_n"]
reason = "the core reset clears the fabric side of the handshake and sets STATUS.CORE_RESET; the fabric reset clears the core side"

# counters held still by the clk side while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_counters.held_counts"]
to = ["u_regs.counts"]
reason = "the fabric copies the held counters only on the synchronized acknowledge, and the core side changes them only while the acknowledge is low"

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
