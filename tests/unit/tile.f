--timescale 1ns/1ps
rtl/schedule_rom.sv
rtl/recip_seed.sv
rtl/tile_port.sv
rtl/scratch.sv
rtl/sequencer.sv
rtl/fma32_multiplier.sv
rtl/fma32_lzc.sv
rtl/fma32.sv
rtl/clock_gate.sv
rtl/tile.sv
tests/unit/tile_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
