# Netlist of a placed block for the equivalence check, once whole and once without the ports
# that layout added

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# physical-only cells: masters with no signal pin, such as taps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
puts "left out of the netlist: $physical"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# The ports that NETLIST_REMOVED_PORTS names, buses whole, are taken off, and their nets stay
# as wires.
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $::env(NETLIST_REMOVED_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  puts "placed netlist: no port matches $::env(NETLIST_REMOVED_PORTS)"
  exit 1
}
write_verilog -remove_cells $physical $::env(NETLIST_TRIMMED_FILE)
