# Slower leaf buffers in front of the west tiles' clock pins
#
# The tree reaches each tile's clock pin by the insertion delay of the tile's Liberty view, but
# at sign-off the port registers of the west tiles were still 16 to 25 ps (SS) early against
# the middle of the spine registers that talk to them (run r29). A buffer added in front of a
# pair cost 55 to 60 ps at SS, since any buffer stage there takes over 40 ps, so instead the
# leaf buffer that drives the pair alone takes the cell of TILE_CLOCK_BUFFERS and moves
# between the two pins. It is kept from later repair.
#
# Release 1.4's tile, with most of its registers behind gates, reports 40 ps more insertion
# delay in its views, and the top's tree then clocked every tile's port registers 13 to 48 ps
# before the spine registers at SS (clock plan of the 1.4 base, before this step took all
# four pairs). Each pair's delay was chosen from the placement's estimate of the pins'
# arrival for each leaf cell, with and without a buffer in front.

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
  if {[llength [$net getBTerms]]} {
    error "tile clocks: the clock net of $tiles reaches a port"
  }

  # Where the tree builder put the pair's pins on other nets or gave their leaf other loads, the
  # pair gets a leaf of its own, fed from the first pin's leaf input, and a leaf left with no
  # load goes.
  set apart 0
  foreach pin $pins {
    if {[$pin getNet] ne $net} {
      set apart 1
    }
  }
  if {$apart || [llength $loads] != [llength $pins]} {
    set name "clktile_[string map {+ _} $tiles]"
    set own [odb::dbInst_create $block [$leaf getMaster] $name]
    set own_net [odb::dbNet_create $block "${name}_net"]
    $own_net setSigType CLOCK
    [$own findITerm A] connect [[$leaf findITerm A] getNet]
    [$own findITerm Y] connect $own_net
    set old_nets {}
    foreach pin $pins {
      lappend old_nets [$pin getNet]
      $pin disconnect
      $pin connect $own_net
    }
    foreach old_net [lsort -unique $old_nets] {
      set old_loads 0
      set old_driver ""
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set old_driver [$iterm getInst]
        } else {
          incr old_loads
        }
      }
      if {$old_loads == 0 && $old_driver ne "" && [llength [$old_net getBTerms]] == 0} {
        puts "tile clocks: [$old_driver getName] removed, since it drove only $tiles"
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
      } else {
        puts "tile clocks: [$old_net getName] keeps $old_loads other loads"
      }
    }
    puts "tile clocks: $name drives $tiles alone"
    set leaf $own
    set net $own_net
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
  puts [format "tile clocks: %s %s to %s at (%.1f, %.1f) um, driving %s" [$leaf getName] $old $cell \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [join [lmap pin $pins {[$pin getInst] getName}] {, }]]

  # A pair named in TILE_CLOCK_DELAYS also gets a buffer in front of its leaf, beside it, so
  # that it drives only the leaf's input: about 20 ps at SS, where a weaker leaf would break
  # the clock slew aim on the pair's wire.
  set delays [dict create {*}$::env(TILE_CLOCK_DELAYS)]
  if {[dict exists $delays $tiles]} {
    set name "clkdelay_[string map {+ _} $tiles]"
    set delay [odb::dbInst_create $block [$db findMaster [dict get $delays $tiles]] $name]
    set delay_net [odb::dbNet_create $block "${name}_net"]
    $delay_net setSigType CLOCK
    set feed [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    [$leaf findITerm A] connect $delay_net
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    puts "tile clocks: $name [dict get $delays $tiles] in front of [$leaf getName]"
  }
  $leaf setDoNotTouch 1
}
