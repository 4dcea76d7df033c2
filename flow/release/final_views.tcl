# Final netlist of a finished layout, and its abstract when RELEASE_LEF is set
# Environment: RELEASE_DB, RELEASE_NETLIST, RELEASE_LEF (optional).

read_db $::env(RELEASE_DB)
set block [ord::get_db_block]

# physical-only masters: no signal pin, such as taps, fillers and decaps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
puts "left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(RELEASE_NETLIST)

# Every layer in use is blocked over the whole die, since nothing is routed over the chip.
if {[info exists ::env(RELEASE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RELEASE_LEF)
}
