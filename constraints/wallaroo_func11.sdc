# Top level, functional mode of the 1.1 GHz grade, func11 (ps, fF)

# These are the func constraints at the grade's period: 909 ps, the specification's longest
# clk period for func11. The setup uncertainty is 3% of it, 27.27 ps, written as the
# specification's 27.3 ps, since the rounded figure would fall short of the locked one.
set clk_period 909
set hclk_period 2000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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

# The port budgets below are the func percentages of this mode's period: ray input 409 ps,
# result 364 ps, keyframe port 500 ps; AHB-Lite stays 1000 ps of hclk, whose period is
# unchanged.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ray input, 45% of the period outside
set ray_inputs [get_ports {ray_in_valid ray_in_data[*]}]
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] $ray_inputs
set_input_delay {*}$core -min 0 $ray_inputs
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports ray_in_ready]
set_output_delay {*}$core -min 0 [get_ports ray_in_ready]

# result, 40%
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# keyframe write, 55%
set key_inputs [get_ports {key_valid key_addr[*] key_data[*]}]
set_input_delay {*}$core -max [expr {0.55 * $clk_period}] $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max [expr {0.55 * $clk_period}] [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# AHB-Lite on hclk, 50%
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max [expr {0.50 * $hclk_period}] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [expr {0.50 * $hclk_period}] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports are left free in this mode, so that shift paths are timed and repaired here too.
# Bits 0 to 19 are tile chains and the core chains on clk, and bit 20 is the fabric chain.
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

# scan_en is set by the tester well before the first capture edge and then stays, so it
# gets only 100 ps of the period outside. It runs about 300 um to the end tiles, whose own
# scan_en trees take about 340 ps more. It is timed on clk only, because a second delay on
# hclk put every clk register's SE pin under the crossing bound below. The fabric chain's
# SE pins are then bounded as a crossing from clk, within one core period.
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set_input_delay {*}$fabric -max 400 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[20]}]

# Asynchronous resets
#
# Each reset pin feeds only its reset synchronizer, whose first stage may go metastable.
# The bound keeps the pin's wire within one core period. Hold has no meaning here because
# the pin can change at any time.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] $clk_period
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
#
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or carries
# counter data that the handshake holds still while it is sampled, so each path is bounded
# to one core period instead of being timed between unrelated edges, and hold is left out
# for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
