# Release 1.2.1's routed top, rebuilt from 5f1d486 (make layout-release121), for its power on
# the present workload: run with --only power, beside release 1.3's whole run
# the bump array that flow/wallaroo/bumps.tcl writes gives the supply sources
include = ["signoff/wallaroo.limits.toml", "flow/wallaroo/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rel121/source/build/wallaroo/synth.v"
def = "build/rel121/final.def"
gds = "build/rel121/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wallaroo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wallaroo_shift.sdc"]

# The design file's workload run asks for func11's 0.908 ns. Named by its plusargs without
# +period_ns, it runs at the 1.0 ns of func, as when these figures were first taken.
[power]
workload = "+test=workload +ident=49545507"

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

# the counter clear toggle into clk, through u_counters.u_clear_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.count_clear_toggle"]
reason = "CONTROL.COUNT_CLEAR: the toggle u_regs.count_clear_toggle flips once per clear and holds each level for at least one hclk cycle; the core takes every change of the synchronized level as one clear"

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

# reserved result bits, driven low by the specification
[[allow]]
what = "constant_output"
names = ["result_data[217]", "result_data[218]", "result_data[219]", "result_data[220]", "result_data[221]", "result_data[222]", "result_data[223]"]
reason = "result_data bits 223 to 217 are reserved and always low"

# AHB-Lite inputs that the register map does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike; CONTROL has three bits, so write data bits 31 to 3 are ignored"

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

