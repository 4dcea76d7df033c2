# Scan chains reordered by clock leaf, after the tree is built
#
# Each chain keeps its flops and ports. Its flops are taken leaf by leaf, the leaves in the
# order in which the chain first reached them, and each leaf's flops in their order along the
# chain. A shift then mostly passes between flops of one leaf, which share their clock path
# up to the leaf buffer, and hold needs no buffers there.

set block [ord::get_db_block]

# Buffer, inverter or neither, by the kit's cell names
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return ""
}

# The next scan input behind a net, through the buffers and inverter pairs that repair put on
# it, which are collected in passed_cells
proc scan_successor {net passed_cells depth {inverted 0}} {
  upvar $passed_cells passed
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return $iterm
      }
    }
  }
  if {$depth >= 32} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {![$iterm isInputSignal] || $kind eq ""} {
      continue
    }
    set found [scan_successor [[$inst findITerm Y] getNet] passed [expr {$depth + 1}] \
      [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
    if {$found ne ""} {
      lappend passed $inst
      return $found
    }
  }
  return ""
}

# The input of the port buffer that drives a scan output
proc scan_output_pin {block bit} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan reorder: scan_out\[$bit\] has no driver"
}

# Whether the net to reaches the net from through buffers and inverters alone
proc repeaters_between {from to passed_cells depth} {
  upvar $passed_cells passed
  if {$from eq $to} {
    return 1
  }
  if {$depth >= 32} {
    return 0
  }
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater_kind $inst] ne "" && \
        [repeaters_between [[$inst findITerm Y] getNet] $to passed [expr {$depth + 1}]]} {
      lappend passed $inst
      return 1
    }
  }
  return 0
}

set passed {}
foreach bit {16 17 18 19 20} {
  set link [scan_successor [[$block findBTerm "scan_in\[$bit\]"] getNet] passed 0]
  set head [$link getNet]
  set chain {}
  while {$link ne ""} {
    set flop [$link getInst]
    lappend chain $flop
    set link [scan_successor [[$flop findITerm QN] getNet] passed 0]
  }
  set output [scan_output_pin $block $bit]
  set last_net [[[lindex $chain end] findITerm QN] getNet]
  if {[$output getNet] ne $last_net && ![repeaters_between $last_net [$output getNet] passed 0]} {
    error "scan reorder: chain $bit ends on [$last_net getName], not at scan_out\[$bit\]"
  }

  set leaves {}
  foreach flop $chain {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves]]

  foreach flop $chain {
    [$flop findITerm SI] disconnect
  }
  $output disconnect
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $output connect $previous
  puts "scan reorder: chain $bit, [llength $order] flops on [dict size $leaves] clock leaves"
}

# Repeaters that only carried the old order are left without loads, and so may be those that
# fed them.
set removed 0
set candidates [lsort -unique $passed]
while {[llength $candidates] > 0} {
  set kept {}
  foreach buffer $candidates {
    set net [[$buffer findITerm Y] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend kept $buffer
    }
  }
  if {[llength $kept] == [llength $candidates]} {
    break
  }
  set candidates $kept
}
puts "scan reorder: $removed repeaters without loads removed"
