# Spare chains tried in front of the tiles' clock pins
# A chain lists the tiles that its last spare drives, then its spares in the order the clock
# passes them.

# one BUFx4 before each tile, nearest group
one_bufx4 {
  u_tile_w3 spare_g20_c06 u_tile_w2 spare_g21_c06 u_tile_w1 spare_g22_c06 u_tile_w0 spare_g18_c06
  u_tile_e0 spare_g19_c06 u_tile_e1 spare_g25_c06 u_tile_e2 spare_g26_c06 u_tile_e3 spare_g27_c06
}

# one BUFx2 before each tile, nearest group
one_bufx2 {
  u_tile_w3 spare_g20_c10 u_tile_w2 spare_g21_c10 u_tile_w1 spare_g22_c10 u_tile_w0 spare_g18_c10
  u_tile_e0 spare_g19_c10 u_tile_e1 spare_g25_c10 u_tile_e2 spare_g26_c10 u_tile_e3 spare_g27_c10
}

# one spare after each leaf buffer, driving its pair of tiles
pair_bufx4 {
  {u_tile_w3 u_tile_w2} spare_g20_c06 {u_tile_w1 u_tile_w0} spare_g23_c06
  {u_tile_e0 u_tile_e1} spare_g24_c06 {u_tile_e2 u_tile_e3} spare_g27_c06
}
pair_bufx2 {
  {u_tile_w3 u_tile_w2} spare_g20_c10 {u_tile_w1 u_tile_w0} spare_g23_c10
  {u_tile_e0 u_tile_e1} spare_g24_c10 {u_tile_e2 u_tile_e3} spare_g27_c10
}
pair_bufx4_three {
  {u_tile_w1 u_tile_w0} spare_g23_c06 {u_tile_e0 u_tile_e1} spare_g24_c06 {u_tile_e2 u_tile_e3} spare_g27_c06
}

# the west pair from the leaf buffer's input, so that the spare takes the leaf buffer's place
west_pair_from_input_bufx4 {
  {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
}
west_pair_from_input_bufx2 {
  {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c10}
}
east_far_pair_bufx4 {
  {u_tile_e2 u_tile_e3} spare_g26_c06
}
mixed {
  {u_tile_e0 u_tile_e1} spare_g24_c06 {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  u_tile_e2 spare_g26_c06 u_tile_e3 spare_g27_c06
}
mixed_bufx2_west {
  {u_tile_e0 u_tile_e1} spare_g24_c06 {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c10}
  u_tile_e2 spare_g26_c06 u_tile_e3 spare_g27_c06
}

# leaf buffers bypassed on both sides, the far east pair too
bypass_east_bufx4 {
  {u_tile_e0 u_tile_e1} {from clknet_2_3__f_clk spare_g24_c06} {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  {u_tile_e2 u_tile_e3} {from clknet_2_3__f_clk spare_g26_c06}
}
bypass_east_bufx2 {
  {u_tile_e0 u_tile_e1} {from clknet_2_3__f_clk spare_g24_c10} {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  {u_tile_e2 u_tile_e3} {from clknet_2_3__f_clk spare_g26_c06}
}
near_east_after_leaf_far_east_bypassed {
  {u_tile_e0 u_tile_e1} spare_g24_c06 {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  {u_tile_e2 u_tile_e3} {from clknet_2_3__f_clk spare_g26_c06}
}

# the far east tiles each from their leaf buffer's input, which is then bypassed
far_east_from_input {
  {u_tile_e0 u_tile_e1} spare_g24_c06 {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  u_tile_e2 {from clknet_2_3__f_clk spare_g26_c06} u_tile_e3 {from clknet_2_3__f_clk spare_g27_c06}
}
far_east_from_input_bufx2 {
  {u_tile_e0 u_tile_e1} spare_g24_c06 {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  u_tile_e2 {from clknet_2_3__f_clk spare_g26_c10} u_tile_e3 {from clknet_2_3__f_clk spare_g27_c10}
}

# chosen for release 1.2.1, after the routed trials of run r24
release_1_2_1 {
  {u_tile_e0 u_tile_e1} {from clknet_2_3__f_clk spare_g24_c06} {u_tile_w1 u_tile_w0} {from clknet_2_0__f_clk spare_g23_c06}
  u_tile_e2 spare_g26_c06 u_tile_e3 spare_g27_c06 u_tile_w2 spare_g21_c06 u_tile_w3 spare_g20_c06
}
