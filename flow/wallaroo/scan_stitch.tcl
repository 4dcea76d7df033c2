# Scan chains of the top's own flops, stitched by location after the first global placement,
# and a buffer tree on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# first placement, for locations only
# The pins are fixed from the floorplan on, so the flow skips its own placement before them.
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Spare cells go in first, so that their flops join the chains and the scan_en tree.
source $::env(SPARE_TCL)

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders {object x y} items in vertical strips between left and right, down the first strip
# and up the next, from the west (or from the east if descending).
# Each item falls in exactly one strip: a strip's bounds computed apart lost a flop that lay
# on one of them to rounding, and it joined no chain (run r38).
proc serpentine {items strips left right descending} {
  set width [expr {double($right - $left) / $strips}]
  set by_strip [dict create]
  foreach item $items {
    set index [expr {int(([lindex $item 1] - $left) / $width)}]
    set index [expr {max(0, min($strips - 1, $index))}]
    dict lappend by_strip $index $item
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set index [expr {$descending ? $strips - 1 - $strip : $strip}]
    set members [expr {[dict exists $by_strip $index] ? [dict get $by_strip $index] : {}}]
    set sorted [lsort -real -index 2 $members]
    if {$strip % 2 == 0} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
  }
  return $order
}

# Orders a group out along its upper half and back along its lower half, so that the chain
# starts and ends on the side of the group nearest the scan pins in the middle of the north edge.
proc out_and_back {items middle strip_width} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set left [lindex $xs 0]
  set right [lindex $xs end]
  set strips [expr {max(2, 2 * round(($right - $left) / (2.0 * $strip_width)))}]
  set outward [expr {($left + $right) / 2.0 < $middle}]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set split [lindex $ys [expr {[llength $ys] / 2}]]
  set upper [lmap item $items {expr {[lindex $item 2] >= $split ? $item : [continue]}}]
  set lower [lmap item $items {expr {[lindex $item 2] < $split ? $item : [continue]}}]
  concat [serpentine $upper $strips $left $right $outward] [serpentine $lower $strips $left $right [expr {!$outward}]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Scan flops by clock
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: $inst is not placed"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port [list $inst {*}[inst_center $inst]]
}

# Chains
# The core flops are cut by x into four groups of equal size, bits 16 to 19 from west to
# east, and the fabric flops form bit 20. Strips are about 8 um wide.
set strip_width [expr {8.0 * $dbu}]
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set quarter [expr {double([llength $core_flops]) / 4}]
set chains {}
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $core_flops [expr {round($group * $quarter)}] [expr {round(($group + 1) * $quarter) - 1}]]
  lappend chains [expr {16 + $group}] [out_and_back $members $die_middle $strip_width]
}
lappend chains 20 [out_and_back [dict get $domains hclk] $die_middle $strip_width]
set chained 0
foreach {bit chain} $chains {
  incr chained [llength $chain]
}
set flop_count [expr {[llength [dict get $domains clk]] + [llength [dict get $domains hclk]]}]
if {$chained != $flop_count} {
  error "scan stitch: $chained of $flop_count scan flops on the chains"
}

# SDFH stores the inverse of SI on QN like that of D, so every stage of a chain inverts.
foreach {bit chain} $chains {
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach item $chain {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The output is tied low in the RTL. Its driver is cut off, and a buffer drives the port.
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[inst_center [lindex $chain end 0]]
  $buffer setPlacementStatus PLACED

  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts [format "scan stitch: chain %d has %d flops, from (%.1f, %.1f) to (%.1f, %.1f) um" $bit [llength $chain] \
    [expr {[lindex $first 1] / $dbu}] [expr {[lindex $first 2] / $dbu}] \
    [expr {[lindex $last 1] / $dbu}] [expr {[lindex $last 2] / $dbu}]]
}

# the tie cells that drove the scan outputs
set before [llength [$block getInsts]]
eliminate_dead_logic
puts "scan stitch: [expr {$before - [llength [$block getInsts]]}] dead cells removed"

# Buffer tree on scan_en
# Flops and clock gates are grouped along strips of about 8 um, so that each buffer serves a
# compact patch. The tiles' scan_en pins stay on the port's net, which the flow buffers
# for their distance, because their own trees behind the pin take most of the budget.
# The tree's buffers are kept from the placer's buffer removal. Buffers and nets get names
# of their own, since a parasitics reader takes NAME:N for a pin where an instance is so named.
#
# The fabric flops and every clock gate get a shallow tree of their own, ahead of the main
# one. The fabric's scan_en paths are bounded within one core period from the clk mean, and a
# gate's enable setup is long and its clock early: at the end of the main tree both missed the
# grade's 909 ps by up to 34 ps (run r37).
set scan_enable [[$block findBTerm scan_en] getNet]
set fabric_flops [lmap item [dict get $domains hclk] {lindex $item 0}]
set loads {}
set early_loads {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]] || $inst in $fabric_flops} {
    lappend early_loads [list $iterm {*}[inst_center $inst]]
  } else {
    lappend loads [list $iterm {*}[inst_center $inst]]
  }
}
set tree_strips [expr {max(2, 2 * round(([$core xMax] - [$core xMin]) / (2.0 * $strip_width)))}]
set tree_buffers {}

# early tree: leaves of 16 loads, each driven from the port's net
set ordered [serpentine $early_loads $tree_strips [$core xMin] [$core xMax] 0]
set group 0
for {set first 0} {$first < [llength $ordered]} {incr first 16} {
  set members [lrange $ordered $first [expr {$first + 15}]]
  set net [odb::dbNet_create $block "scan_en_early_${group}"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] "scan_en_early_buffer_${group}"]
  set x 0
  set y 0
  foreach item $members {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $scan_enable
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend tree_buffers $buffer
  incr group
}
puts "scan_en tree: [llength $early_loads] fabric flops and clock gates on $group buffers from the port"

set level 0
foreach {fanout master} {24 BUFx4_ASAP7_75t_R 12 BUFx8_ASAP7_75t_R 12 BUFx12f_ASAP7_75t_R} {
  if {[llength $loads] <= $fanout} {
    break
  }
  set ordered [serpentine $loads $tree_strips [$core xMin] [$core xMax] 0]
  set next_loads {}
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set members [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_${group}"]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "scan_en_buffer_${level}_${group}"]
    set x 0
    set y 0
    foreach item $members {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr group
  }
  puts "scan_en tree: level $level, $group $master for [llength $loads] loads"
  set loads $next_loads
  incr level
}

foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# The new instances' supply pins join the rails here.
global_connect
