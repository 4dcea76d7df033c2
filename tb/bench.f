--timescale 1ns/1ps
rtl/wallaroo_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/fma32_multiplier.sv
rtl/fma32_lzc.sv
rtl/fma32.sv
rtl/recip_seed.sv
rtl/schedule_rom.sv
rtl/scratch.sv
rtl/sequencer.sv
rtl/tile_port.sv
rtl/tile.sv
rtl/ingress.sv
rtl/bypass_slots.sv
rtl/key_writer.sv
rtl/feeder.sv
rtl/dispatch.sv
rtl/spine.sv
rtl/collect.sv
rtl/revision_bit.sv
rtl/revision.sv
rtl/regs.sv
rtl/counters.sv
rtl/wallaroo.sv
tb/fakeram_256x128.sv
tb/wallaroo_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
