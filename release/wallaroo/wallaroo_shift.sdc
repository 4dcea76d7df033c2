# Top level, scan shift mode (ps, fF)

set clk_period 10000
set hclk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its own arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Functional ports keep the shares of their functional budgets.

# ray input
set ray_inputs [get_ports {ray_in_valid ray_in_data[*]}]
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] $ray_inputs
set_input_delay {*}$core -min 0 $ray_inputs
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports ray_in_ready]
set_output_delay {*}$core -min 0 [get_ports ray_in_ready]

# result
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# keyframe write
set key_inputs [get_ports {key_valid key_addr[*] key_data[*]}]
set_input_delay {*}$core -max [expr {0.55 * $clk_period}] $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max [expr {0.55 * $clk_period}] [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# AHB-Lite on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max [expr {0.50 * $hclk_period}] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [expr {0.50 * $hclk_period}] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains, bits 0 to 19 on clk and bit 20 on hclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[20]}]

# Asynchronous resets
#
# Each reset pin feeds only its reset synchronizer, whose first stage may go metastable.
# The bound keeps the pin's wire within one functional core period. Hold has no meaning
# here because the pin can change at any time.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] 1000
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
#
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or carries
# counter data that the handshake holds still while it is sampled, so each path is bounded
# to one functional core period instead of being timed between unrelated edges, and hold is
# left out for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
