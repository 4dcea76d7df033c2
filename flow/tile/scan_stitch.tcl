# Scan chains stitched by location after a first placement, and a buffer tree on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# first placement, for locations only
global_placement -density [place_density_with_lb_addon]

# Spare cells go in now, so that their flops join the chains and the scan_en tree.
source $::env(SPARE_TCL)

# Orders {object x y} items in vertical strips, down the first strip and up the next.
# With an even count of strips the order ends at the top, near the north-edge pins.
proc serpentine {items strips left right descending} {
  set width [expr {double($right - $left) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set index [expr {$descending ? $strips - 1 - $strip : $strip}]
    set low [expr {$left + $index * $width}]
    set high [expr {$low + $width}]
    set members [lmap item $items {
      set x [lindex $item 1]
      expr {$x >= $low && ($x < $high || $index == $strips - 1 && $x <= $high) ? $item : [continue]}
    }]
    set sorted [lsort -real -index 2 $members]
    if {$strip % 2 == 0} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
  }
  return $order
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[inst_center $inst]]
  }
}
set flops [lsort -real -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set middle [lindex $flops $half 1]

# Two chains
# Chain 0 takes the west half and chain 1 the east half, each from the middle outwards
# in strips of about 8 um.
set strips [expr {max(2, 2 * round(($middle - [$core xMin]) / (16.0 * $dbu)))}]
set chains [list \
  [serpentine [lrange $flops 0 [expr {$half - 1}]] $strips [$core xMin] $middle 1] \
  [serpentine [lrange $flops $half end] $strips $middle [$core xMax] 0]]

# SDFH stores the inverse of SI on QN like that of D, so every stage of a chain inverts.
set chain_index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach item $chain {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The output is tied low in the RTL. Its driver is cut off, and a buffer drives the port.
  set out_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[inst_center [lindex $chain end 0]]
  $buffer setPlacementStatus PLACED

  puts "scan stitch: chain $chain_index has [llength $chain] flops"
  incr chain_index
}

# the tie cells that drove the scan outputs
eliminate_dead_logic

# Buffer tree on scan_en
# Loads are grouped along the same strips, so that each buffer serves a compact patch.
# The buffers are kept from the placer's buffer removal.
# Clock gates take their enable from buffers of their own on the port's net, ahead of the
# tree. A gate's clock arrives early in the tree and its enable setup is long, so at the end
# of the tree their enables gave the tile's scan_en pin 277 ps of setup at SS (run r37).
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set gate_loads {}
foreach iterm [$scan_enable getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_loads [list $iterm {*}[inst_center [$iterm getInst]]]
  } else {
    lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
  }
}
set tree_strips [expr {max(2, 2 * round(([$core xMax] - [$core xMin]) / (16.0 * $dbu)))}]
set tree_buffers {}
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
    # The output net is named apart from its buffer, since a Verilog netlist allows no net
    # and instance of one name.
    set name "scan_en_tree_${level}_${group}"
    set net [odb::dbNet_create $block "${name}_out"]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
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

# gate enables, 16 to a buffer on the port's net
set ordered [serpentine $gate_loads $tree_strips [$core xMin] [$core xMax] 0]
set group 0
for {set first 0} {$first < [llength $ordered]} {incr first 16} {
  set members [lrange $ordered $first [expr {$first + 15}]]
  set net [odb::dbNet_create $block "scan_en_gates_${group}_out"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] "scan_en_gates_${group}"]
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
puts "scan_en tree: [llength $gate_loads] clock gates on $group buffers of their own"

foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# The tree's buffers are new instances, so their supply pins join the rails here.
global_connect
