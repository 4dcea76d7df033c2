# Revision tie cells in pairs
# The idle cell of each bit has no net to pull it anywhere. It goes beside the wired one
# before legalization, so that a metal-only revision needs only a short wire.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  set cells {}
  foreach kind {high low} {
    set inst [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].u_bit.u_$kind"]
    if {$inst eq "NULL"} {
      set inst [$block findInst "u_regs.u_revision.g_bit\[$bit\].u_bit.u_$kind"]
    }
    if {$inst eq "NULL"} {
      error "revision bit $bit: no u_$kind cell"
    }
    dict set cells $kind $inst
  }

  set wired {}
  set idle {}
  dict for {kind inst} $cells {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1}]
      }
    }
    if {$loads > 0} {
      set wired $inst
    } else {
      set idle $inst
    }
  }
  if {$wired eq {} || $idle eq {}} {
    error "revision bit $bit: expected one wired and one idle tie cell"
  }

  lassign [$wired getLocation] x y
  set width [[$wired getMaster] getWidth]
  $idle setLocation [expr {$x + $width}] $y
  $idle setPlacementStatus PLACED
  puts "revision bit $bit: [[$wired getMaster] getName] wired, idle cell moved beside it"
}
