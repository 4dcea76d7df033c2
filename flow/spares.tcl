# Spare cell groups for metal-only ECOs, placed after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows, each {y_low y_high x_low x_high site_width orient}, lowest first
# The flow sources its hooks inside a procedure, so what the procedures below share is global.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
array unset ::spare_taken
for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
  set ::spare_taken($index) {}
}

proc take_box {x_low y_low x_high y_high} {
  set index 0
  foreach row $::spare_rows {
    if {[lindex $row 0] < $y_high && [lindex $row 1] > $y_low} {
      lappend ::spare_taken($index) [list $x_low $x_high]
    }
    incr index
  }
}

# Sites taken by fixed cells, macros with their halos, and blockages
# A macro without a halo of its own keeps the clearance with which the floorplan cut the rows
# around it (MACRO_ROWS_HALO_X and _Y).
set halo_x [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? round($::env(MACRO_ROWS_HALO_X) * $dbu) : 0}]
set halo_y [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? round($::env(MACRO_ROWS_HALO_Y) * $dbu) : 0}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      take_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
      take_box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    }
  } elseif {[$inst isFixed]} {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of a row, site-aligned, as {x_low x_high}
proc free_spans {index} {
  lassign [lindex $::spare_rows $index] y_low y_high left right site
  set spans {}
  set start $left
  foreach taken [concat [lsort -integer -index 0 $::spare_taken($index)] [list [list $right $right]]] {
    set low [expr {$left + ($start - $left + $site - 1) / $site * $site}]
    set high [expr {$left + (min([lindex $taken 0], $right) - $left) / $site * $site}]
    if {$high > $low} {
      lappend spans [list $low $high]
    }
    set start [expr {max($start, [lindex $taken 1])}]
  }
  return $spans
}

# The free spot nearest a point for a cell of the given width, as {row x}, or ""
proc nearest_spot {x y width} {
  set best ""
  set best_cost 0
  set index 0
  foreach row $::spare_rows {
    set dy [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2 - $y)}]
    if {$best eq "" || $dy < $best_cost} {
      set site [lindex $row 4]
      foreach span [free_spans $index] {
        lassign $span low high
        if {$high - $low < $width} {
          continue
        }
        set spot [expr {$low + ($x - $width / 2 - $low) / $site * $site}]
        set spot [expr {min(max($spot, $low), $high - $width)}]
        set cost [expr {$dy + abs($spot + $width / 2 - $x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $index $spot]
          set best_cost $cost
        }
      }
    }
    incr index
  }
  return $best
}

proc place_spare {inst x y} {
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set width [[$inst getMaster] getWidth]
  set spot [nearest_spot $x $y $width]
  if {$spot eq ""} {
    error "spares: no room for [$inst getName]"
  }
  lassign $spot index spot_x
  set row [lindex $::spare_rows $index]
  $inst setOrient [lindex $row 5]
  $inst setLocation $spot_x [lindex $row 0]
  $inst setPlacementStatus FIRM
  lappend ::spare_taken($index) [list $spot_x [expr {$spot_x + $width}]]
}

# Registers
# A port register takes D from an input port or drives an output port, through at most
# three buffers or inverters, and weighs twice.
proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc reaches_port {net direction depth} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth >= 3} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![repeater $inst]} {
      continue
    }
    if {$direction eq "in" && [$iterm isOutputSignal]} {
      return [reaches_port [[$inst findITerm A] getNet] in [expr {$depth + 1}]]
    }
    if {$direction eq "out" && [$iterm isInputSignal] && [reaches_port [[$inst findITerm Y] getNet] out [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# The net of the clock port behind a clock pin, through repeaters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [expr {[reaches_port [[$inst findITerm D] getNet] in 0] || [reaches_port [[$inst findITerm QN] getNet] out 0]}]
    lappend registers [list $inst {*}[spare_center $inst] [expr {1 + $port}]]
  }
}
if {[llength $registers] == 0} {
  error "spares: no scan flops to weigh the grid by"
}

# The group
set members {}
set group_width 0
foreach {name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend members $master
    incr group_width [$master getWidth]
  }
}
set members [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set row_height [expr {[lindex $::spare_rows 0 1] - [lindex $::spare_rows 0 0]}]
set group_area [expr {double($group_width + [$tie_master getWidth]) * $row_height}]

# Free area and weighed registers in each cell of a grid over the core, by "column,row"
# from the lower left, each as {area area_x area_y weight weight_x weight_y} with the
# centroid sums
proc grid_sums {core columns rows registers} {
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $rows}]
  set sums [dict create]
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    lassign [lindex $::spare_rows $index] y_low y_high
    set y [expr {($y_low + $y_high) / 2}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $height)))}]
    foreach span [free_spans $index] {
      lassign $span low high
      while {$low < $high} {
        set column [expr {min($columns - 1, max(0, int(($low - [$core xMin]) / $width)))}]
        set end [expr {max($low + 1, min($high, round([$core xMin] + ($column + 1) * $width)))}]
        set area [expr {double($end - $low) * ($y_high - $y_low)}]
        dict update sums $column,$row cell {
          if {![info exists cell]} {
            set cell {0 0 0 0 0 0}
          }
          lset cell 0 [expr {[lindex $cell 0] + $area}]
          lset cell 1 [expr {[lindex $cell 1] + $area * ($low + $end) / 2}]
          lset cell 2 [expr {[lindex $cell 2] + $area * $y}]
        }
        set low $end
      }
    }
  }
  foreach item $registers {
    lassign $item inst x y count
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $height)))}]
    dict update sums $column,$row cell {
      if {![info exists cell]} {
        set cell {0 0 0 0 0 0}
      }
      lset cell 3 [expr {[lindex $cell 3] + $count}]
      lset cell 4 [expr {[lindex $cell 4] + $count * $x}]
      lset cell 5 [expr {[lindex $cell 5] + $count * $y}]
    }
  }
  return $sums
}

# Targets
#
# Each cell of the SPARE_PITCH grid with four times a group's area free takes a group at the
# centroid of that area. The extra groups go to the cells of a grid at half the pitch, one
# at a time, each to the cell with the most weight for each group that it would then hold,
# at the centroid of its registers.
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set grid_columns [expr {max(1, round([$core dx] / ($pitch_x * $dbu * 1.0)))}]
set grid_rows [expr {max(1, round([$core dy] / ($pitch_y * $dbu * 1.0)))}]
set targets {}
dict for {key cell} [grid_sums $core $grid_columns $grid_rows $registers] {
  lassign $cell area area_x area_y
  if {$area >= 4 * $group_area} {
    lappend targets [list [expr {$area_x / $area}] [expr {$area_y / $area}] base]
  }
}

set fine_columns [expr {2 * $grid_columns}]
set fine_rows [expr {2 * $grid_rows}]
set fine [grid_sums $core $fine_columns $fine_rows $registers]
set seats [dict create]
dict for {key cell} $fine {
  dict set seats $key 0
}
foreach target $targets {
  lassign $target x y
  set column [expr {min($fine_columns - 1, int(($x - [$core xMin]) * $fine_columns / [$core dx]))}]
  set row [expr {min($fine_rows - 1, int(($y - [$core yMin]) * $fine_rows / [$core dy]))}]
  dict incr seats $column,$row
}
for {set extra 0} {$extra < $::env(SPARE_EXTRA_GROUPS)} {incr extra} {
  set best ""
  foreach key [lsort -dictionary [dict keys $fine]] {
    lassign [dict get $fine $key] area area_x area_y weight
    if {$area < 4 * $group_area || $weight == 0} {
      continue
    }
    set share [expr {double($weight) / ([dict get $seats $key] + 1)}]
    if {$best eq "" || $share > $best_share} {
      set best $key
      set best_share $share
    }
  }
  if {$best eq ""} {
    error "spares: no grid cell with registers and room for an extra group"
  }
  dict incr seats $best
  lassign [dict get $fine $best] area area_x area_y weight weight_x weight_y
  lappend targets [list [expr {$weight_x / $weight}] [expr {$weight_y / $weight}] extra]
}

# Groups
# Every input but the flop's clock and scan pins is tied low through the group's own tie
# cell, and every output but the flop's stays open. The flop takes the root of its nearest
# register's clock, so the tree builder makes it a sink of a nearby leaf, and scan_en. Its
# SI is left to the chain stitching, which carries on from the net on its QN.
set scan_enable [[$block findBTerm scan_en] getNet]
set created {}
set tie_nets {}
set group_index 0
foreach target $targets {
  lassign $target x y kind
  set group [format "spare_g%02d" $group_index]

  set nearest ""
  foreach item $registers {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $item 0]
      set nearest_distance $distance
    }
  }
  set clock [clock_root [[$nearest findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "spares: no clock port behind [$nearest getName]"
  }

  # The first and widest cell goes nearest the target, and the others gather around it.
  set low_net [odb::dbNet_create $block "${group}_low"]
  lappend tie_nets $low_net
  set group_insts {}
  foreach master $members {
    set inst [odb::dbInst_create $block $master [format "%s_c%02d" $group [llength $group_insts]]]
    place_spare $inst $x $y
    if {[llength $group_insts] == 0} {
      lassign [spare_center $inst] x y
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $low_net }
      }
    }
    set output [$inst findITerm QN]
    if {$output ne "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_chain"]
    }
    lappend group_insts $inst
  }
  set tie [odb::dbInst_create $block $tie_master "${group}_tie"]
  place_spare $tie $x $y
  [$tie findITerm L] connect $low_net
  lappend group_insts $tie

  puts [format "spares: %s (%s) at (%.1f, %.1f) um, %d cells, clock %s" $group $kind \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $group_insts] [$clock getName]]
  lappend created {*}$group_insts
  incr group_index
}

# Supply pins join the rails before the spares are made untouchable.
global_connect

# Logic spares and their tie nets are kept from repair and removal from here on. The flops
# stay free until the clock tree has reached them, because the tree builder can't connect
# the clock pin of an untouchable cell. The tree's hook fixes them then.
set flops 0
set area 0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts [format "spares: %d groups, %d cells with %d flops, %.2f um2" $group_index [llength $created] $flops \
  [expr {$area / $dbu / $dbu}]]
