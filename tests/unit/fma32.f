rtl/fma32_multiplier.sv
rtl/fma32_lzc.sv
rtl/fma32.sv
tests/unit/fma32_tb.sv
