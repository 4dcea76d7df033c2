// Unit testbench of ingress, feeder and key_writer; run from the repository root
rtl/wallaroo_pkg.sv
rtl/clock_gate.sv
rtl/fma32_multiplier.sv
rtl/fma32_lzc.sv
rtl/fma32.sv
rtl/sram_256x128.sv
rtl/bypass_slots.sv
rtl/key_writer.sv
rtl/feeder.sv
rtl/ingress.sv
tb/fakeram_256x128.sv
tests/unit/feeder_tb.sv
model/fp32.c
