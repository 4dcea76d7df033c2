# Revision tie cells kept
# Dead-logic removal and the tie fanout repair come first in the floorplan step. The idle
# tie cell of every revision bit drives nothing and would go, and the wired one would be
# replaced by a copy at its load, so all sixteen are set dont_touch, with their nets.
set block [ord::get_db_block]
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match {u_regs.u_revision.*} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
      $net setDoNotTouch 1
    }
  }
  incr revision_cells
}
if {$revision_cells != 16} {
  error "revision cells: found $revision_cells of 16"
}
puts "revision cells: $revision_cells kept"
