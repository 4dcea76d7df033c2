rtl/wallaroo_pkg.sv
rtl/clock_gate.sv
rtl/dispatch.sv
rtl/spine.sv
rtl/collect.sv
tests/unit/spine_tb.sv
