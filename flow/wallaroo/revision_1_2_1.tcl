# Release 1.2.1: spare buffers in front of the tiles' clock pins
#
# From the clock budget of run r24 (option "mixed" of clock_budget_options.tcl). The near
# east pair and both far east tiles get a BUFx4 after their leaf buffer. The near west pair
# needs less delay than a spare after its leaf buffer gives, so its spare takes the leaf
# buffer's place, fed from the leaf buffer's input net.
set clock_chains {
  {u_tile_e0 u_tile_e1} spare_g24_c06
  {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  u_tile_e2 spare_g26_c06
  u_tile_e3 spare_g27_c06
}

# The west leaf buffer then drives nothing. It stays in place with its input on the nearest
# spare group's tie-low net, so that it loads the tree no more.
set bypassed_cells {
  clkbuf_leaf_1_clk spare_g23_low
}
