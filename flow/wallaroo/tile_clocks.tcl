# Delay buffers in front of the tiles' clock pins
#
# The tree reaches each tile's clock pin by the insertion delay of the tile's Liberty view, but
# at sign-off the port registers of the west tiles were still 16 to 25 ps (SS) early against
# the middle of the spine registers that talk to them (run r29). Each pair of tiles in
# TILE_CLOCK_BUFFERS gets one buffer between its leaf and its two clock pins, placed between
# the pins, so that the leaf still drives the long wire and the buffer only the short ones,
# and kept from later repair. At the leaf buffer, a BUFx4 on the long wire added 70 ps.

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
  set x 0
  set y 0
  foreach tile [split $tiles +] {
    set box [[[$block findInst $tile] findITerm clk] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set name [string map {u_tile_ {} + _} $tiles]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkdelay_$name -net_name clknet_delay_$name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch [get_cells [get_full_name $buffer]]
  puts "tile clocks: $cell [get_full_name $buffer] after [$leaf getName] drives [join $pins {, }]"
}
