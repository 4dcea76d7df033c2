# Clock wires on M5, and the SRAMs off the clock while the tree is built

# The platform's clock estimate (51 ohm/um) is far above M5's, where the tree is routed.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs' clock pins on one macro tree with the tiles, whose
# pins it reaches early by their insertion delay, and so clock the SRAMs long before the
# flops that talk to them. Each SRAM's clock comes from its own clock gate, whose clock pin
# is cut off here and joined again after the tree. Each entry: the pin's instance and name,
# the SRAM, and the net the pin was on.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set pin [[$iterm getInst] findITerm CLK]
    }
  }
  if {[$pin getInst] eq $inst} {
    error "cts: [$inst getName] has no clock gate of its own"
  }
  lappend ::sram_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName] [$inst getName] \
    [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock gates cut off for the tree"
