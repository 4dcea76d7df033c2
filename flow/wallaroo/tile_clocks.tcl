# Slower leaf buffers in front of the west tiles' clock pins
#
# The tree reaches each tile's clock pin by the insertion delay of the tile's Liberty view, but
# at sign-off the port registers of the west tiles were still 16 to 25 ps (SS) early against
# the middle of the spine registers that talk to them (run r29). A buffer added in front of a
# pair cost 55 to 60 ps at SS, since any buffer stage there takes over 40 ps, so instead the
# leaf buffer that drives the pair alone takes the cell of TILE_CLOCK_BUFFERS and moves
# between the two pins. It is kept from later repair.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach {tiles cell} $::env(TILE_CLOCK_BUFFERS) {
  set pins {}
  foreach tile [split $tiles +] {
    set inst [$block findInst $tile]
    if {$inst eq "NULL"} {
      error "tile clocks: no instance $tile"
    }
    lappend pins [$inst findITerm clk]
  }
  set net [[lindex $pins 0] getNet]

  set leaf ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "tile clocks: the clock net of $tiles has no buffer as its driver"
  }
  if {[llength $loads] != [llength $pins] || [llength [$net getBTerms]]} {
    error "tile clocks: [$leaf getName] drives more than the clock pins of $tiles"
  }

  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set old [[$leaf getMaster] getName]
  $leaf swapMaster [$db findMaster $cell]
  $leaf setLocation [expr {int($x)}] [expr {int($y)}]
  $leaf setPlacementStatus PLACED
  $leaf setDoNotTouch 1
  puts [format "tile clocks: %s %s to %s at (%.1f, %.1f) um, driving %s" [$leaf getName] $old $cell \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [join [lmap pin $pins {[$pin getInst] getName}] {, }]]
}
