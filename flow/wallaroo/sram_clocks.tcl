# SRAM clock pins onto the register tree, after the tree is built

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Leaves of the register tree
# A leaf net drives flops and is driven by a tree buffer whose way back to the clk pin passes
# no clock gate, as the SRAMs' clock is ungated.
proc ungated_from {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaf_buffers {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [ungated_from $net clk]} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  error "cts: no leaf of the clk tree drives ungated flops"
}

# Each SRAM gets a buffer of its own, fed from the leaf net whose buffer stands nearest the
# clock pin, and placed beside that leaf buffer. The SRAM's 25 fF pin and the wire to it would
# slow the leaf's flops, whereas the new buffer adds less than a flop's load to the leaf.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry gate_name pin_name inst_name old_net
  set pin [[$block findInst $gate_name] findITerm $pin_name]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm Y] getNet]

  set name "clkbuf_sram_$index"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$nearest getLocation]
  # The kit's smallest gate, as the RTL names it, is slow into the SRAM's 25 fF pin.
  if {$gate_name ne $inst_name} {
    [$block findInst $gate_name] swapMaster [$db findMaster $::env(SRAM_CLOCK_GATE)]
  }
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock by %s from %s, whose buffer stands %.1f um away (was %s)" $inst_name $name \
    [$feed getName] [expr {double($nearest_distance) / $dbu}] $old_net]
  incr index
}

# The new buffers' supply pins join the rails here.
global_connect
detailed_placement
estimate_parasitics -placement

# Arrival at each SRAM
# One buffer behind a leaf, an SRAM is clocked after the flops, and the hold of its inputs
# (about 50 ps at every corner) then takes more delay cells. So its buffer is fed one level
# further up the tree, at most eight times, until the SRAM is clocked SRAM_CLOCK_LEAD ps or
# more before the flops' mean arrival at SS. The read paths have far more setup slack to give
# than the write paths.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]

for {set index 0} {$index < [llength $::sram_clock_pins]} {incr index} {
  set inst_name [lindex $::sram_clock_pins $index 2]
  set buffer [$block findInst "clkbuf_sram_$index"]
  for {set step 0} {$step < 8} {incr step} {
    set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$arrival <= $target || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
  }
  puts [format "cts: %s clocked at %.1f ps from %s, flops at %.1f ps on average (slow corner, placement)" \
    $inst_name [get_property [get_pins $inst_name/clk] arrival_max_rise] [[[$buffer findITerm A] getNet] getName] $mean]
}
