# Tile partition, scan shift mode (ps, fF)

set clk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets as in the functional mode, whose derivation holds for the same wires.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# feed bus, pull and the pipelined reset from the spine
set spine_inputs [get_ports {rst_n feed_valid feed_data[*] pull}]
set_input_delay {*}$outside -max 350 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# done and the return bus to the spine
set spine_outputs [get_ports {done ret_valid ret_data[*]}]
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan chains
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
