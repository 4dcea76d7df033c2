# Delay buffers in front of the tiles' clock pins
#
# The tree reaches each tile's clock pin by the insertion delay of the tile's Liberty view, but
# at sign-off the port registers of the near and west tiles were still 13 to 28 ps (SS) early
# against the spine registers that talk to them (run r29). Each pair of tiles that shares a
# leaf gets one buffer of TILE_CLOCK_BUFFERS between the leaf and its two clock pins, placed
# at the leaf buffer and kept from later repair.

set block [ord::get_db_block]
foreach {tiles cell} $::env(TILE_CLOCK_BUFFERS) {
  set pins {}
  foreach tile [split $tiles +] {
    if {[$block findInst $tile] eq "NULL"} {
      error "tile clocks: no instance $tile"
    }
    lappend pins $tile/clk
  }
  set leaf_net [[[$block findInst [lindex [split $tiles +] 0]] findITerm clk] getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq ""} {
    error "tile clocks: the clock net of $tiles has no driver"
  }
  lassign [$leaf getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set name [string map {u_tile_ {} + _} $tiles]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkdelay_$name -net_name clknet_delay_$name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch [get_cells [get_full_name $buffer]]
  puts "tile clocks: $cell [get_full_name $buffer] after [$leaf getName] drives [join $pins {, }]"
}
