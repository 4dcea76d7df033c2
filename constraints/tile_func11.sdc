# Tile partition, functional mode of the 1.1 GHz grade, func11 (ps, fF)

# These are the func constraints at the grade's period: 909 ps, the specification's longest
# clk period for func11. The setup uncertainty is 3% of it, 27.27 ps, written as the
# specification's 27.3 ps, since the rounded figure would fall short of the locked one.
set clk_period 909

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets
#
# The budgets stay 350 ps in and 300 ps out in this mode, as in func: they come from the
# spine wire, its derate and the skew between the levels, none of which the period changes.
# Scaled with the period they would give 318 ps in, below the 320 ps that the wire needs.
# Inside the tile that leaves 909 - 350 = 559 ps from an input pin and 909 - 300 = 609 ps
# to an output pin, and the 40 ps bound and 30 ps aim on the skew between the levels stand.
# The derivation for func follows.
#
# The spine registers the feed and return buses at the center and between tiles 1 and 2,
# so a tile pin sees 130 to 260 um of top wire on M6 and M7 from or to a spine register.
# By an estimate at SS with the platform's M6 wire values, a DFFHQNx2 that drives 260 um
# through two BUFx12f repeaters reaches the far end after 266 ps (138 ps of it clock to
# output) and needs 28 ps of setup there, and 213 ps over 130 um. An input gets that
# arrival with 5% derate and 40 ps of skew between the levels (320 ps), rounded up to
# 350 ps. An output gets the wire, setup, derate and skew (210 ps), rounded up to 300 ps.
# The skew is the 35.5 ps measured at FF on the routed top (r10), rounded up, and the
# level-clocks check holds every spine-to-tile pair to it. That leaves the tile at least
# 650 ps, of which its port registers need little. The minimum is 0 both ways, because
# the top balances its tree to the tile's insertion delay and a spine register changes no
# earlier than its own clock edge. Test ports run up to 400 um from the top's pins and
# get 400 ps.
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

# scan, left free in this mode so that shift paths are timed and repaired here too
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# scan_en is set by the tester well before the first capture edge and then stays, so it
# gets only 100 ps of the period outside. The tile's own scan_en tree takes about 340 ps.
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
