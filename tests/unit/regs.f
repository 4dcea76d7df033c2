../../rtl/sync_2ff.sv
../../rtl/reset_sync.sv
../../rtl/clock_gate.sv
../../rtl/revision_bit.sv
../../rtl/revision.sv
../../rtl/regs.sv
../../rtl/counters.sv
regs_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
