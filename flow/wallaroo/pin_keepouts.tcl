# Pins keep off the M5 tracks where straps end at the north and south core edges, so each
# pin's own track runs free into the core. A strap ends on the outermost rail of its net,
# up to a row inside the core edge.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [expr {[$m5 getSpacing] + [$m5 getWidth] / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set spans {top {} bottom {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      set span [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      if {[$box yMax] >= [$core yMax] - $row_height} {
        dict lappend spans top $span
      }
      if {[$box yMin] <= [$core yMin] + $row_height} {
        dict lappend spans bottom $span
      }
    }
  }
}

# A VDD and VSS pair merges into one span.
set arguments {}
dict for {edge list} $spans {
  set merged {}
  foreach span [lsort -integer -index 0 $list] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lappend arguments -exclude [format "%s:%.3f-%.3f" $edge \
      [expr {double([lindex $span 0]) / $dbu}] [expr {double([lindex $span 1]) / $dbu}]]
  }
  puts "pin keepouts: [llength $merged] spans on the $edge edge"
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $arguments]
