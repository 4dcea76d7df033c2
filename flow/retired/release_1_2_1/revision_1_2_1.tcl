# Release 1.2.1: spare buffers in front of the tiles' clock pins
#
# From the clock budget of run r24. The near pairs of tiles get a spare BUFx4 that takes
# their leaf buffer's place, fed from the leaf buffer's input net, and the far tiles a spare
# BUFx4 each after their leaf buffer.
set clock_chains {
  {u_tile_e0 u_tile_e1} {from clknet_2_3__f_clk spare_g24_c06}
  {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  u_tile_e2 spare_g26_c06
  u_tile_e3 spare_g27_c06
  u_tile_w2 spare_g21_c06
  u_tile_w3 spare_g20_c06
}

# The near leaf buffers then drive nothing. Each stays in place with its input on the nearest
# spare group's tie-low net, so that it loads the tree no more.
set bypassed_cells {
  clkbuf_leaf_1_clk spare_g23_low
  clkbuf_leaf_4_clk spare_g24_low
}

# The tiles' later clocks move the flat sessions' port budgets later at SS, which the key and
# ray inputs' setup cannot take. Each of those paths carries several hold buffers that the
# repair after routing padded beyond its need, so one of them is bypassed where the hold of
# every register behind it keeps 10 ps at FF (scripts/hold_bypass.py, run r24).
source [file join [file dirname [info script]] revision_1_2_1_bypass.tcl]
