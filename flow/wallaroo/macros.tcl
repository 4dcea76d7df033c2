# Tiles under the spine strip and SRAMs in the center

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Tiles
#
# The tiles hang from the spine strip in one row, w0 and e0 against the center and the
# outermost against the core edges. Every x is a whole number of M5 pitches, so the tiles'
# north-edge pins lie on the top's M5 tracks.
set m5_pitch [[$tech findLayer M5] getPitch]
set strip_bottom [expr {[$core yMax] - $::env(SPINE_STRIP_ROWS) * $row_height}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tile"} {
    lappend tiles $inst
  }
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_y [expr {$strip_bottom - [$tile_master getHeight]}]
set tile_pitch [expr {($tile_width + round($::env(TILE_CHANNEL) * $dbu)) / $m5_pitch * $m5_pitch}]
set outermost [expr {[llength $tiles] / 2 - 1}]
set west_end [expr {([$core xMin] + $m5_pitch - 1) / $m5_pitch * $m5_pitch}]
set east_end [expr {([$core xMax] - $tile_width) / $m5_pitch * $m5_pitch}]

foreach inst $tiles {
  set name [$inst getName]
  if {![regexp {u_tile_([we])(\d+)$} $name -> side position]} {
    error "macros: tile $name has no side and position in its name"
  }
  set steps [expr {$outermost - $position}]
  if {$side eq "w"} {
    set x [expr {$west_end + $steps * $tile_pitch}]
  } else {
    set x [expr {$east_end - $steps * $tile_pitch}]
  }
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($tile_y) / $dbu}]] \
    -orientation R0 -exact
}

set center_west [[[$block findInst u_tile_w0] getBBox] xMax]
set center_east [[[$block findInst u_tile_e0] getBBox] xMin]
set channel [expr {$tile_pitch - $tile_width}]

# SRAMs
#
# The keyframe banks stand upright beside the feeder with their pin edges toward it, the even
# bank mirrored to the west and the odd bank to the east, row 0 nearest the feeder. Where a
# pin edge faces the back of the next macro, SRAM_PIN_CHANNEL stays clear. The descriptor
# macro stands in the middle, under the north-edge pins and the ingress, facing west.
# Positions snap away from the pin edges, so a channel only grows, until the pin centers
# lie on M4 tracks (y) and M5 tracks (x).
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [[$tech findLayer M4] getPitch]
set m5_origin [lindex [$m5_grid getGridX] 0]
set pin_channel [expr {round($::env(SRAM_PIN_CHANNEL) * $dbu)}]

set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [$sram_master getWidth]
set first_pin [lindex [[lindex [[$sram_master findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
set pin_x [expr {([$first_pin xMin] + [$first_pin xMax]) / 2}]
set pin_y [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]

# the lowest y from the south band up, on a row and with pins on M4 tracks
set sram_y [expr {[$core yMin] + round($::env(SRAM_SOUTH_BAND) * $dbu)}]
set sram_y [expr {[$core yMin] + ($sram_y - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
while {($sram_y + $pin_y - $m4_origin) % $m4_pitch != 0} {
  incr sram_y $row_height
}

# x moved in the given direction until the pin centers lie on M5 tracks
proc sram_x {x orientation direction pin_x width origin pitch} {
  set pin_center [expr {$orientation eq "MY" ? $x + $width - $pin_x : $x + $pin_x}]
  set offset [expr {($pin_center - $origin) % $pitch}]
  if {$offset == 0} {
    return $x
  }
  return [expr {$direction > 0 ? $x + $pitch - $offset : $x - $offset}]
}

set even_x [expr {$center_west + $channel}]
set odd_x [expr {$center_east - $channel - $sram_width}]
set placements {}
foreach row {2 1 0} {
  set even_x [sram_x $even_x MY 1 $pin_x $sram_width $m5_origin $m5_pitch]
  set odd_x [sram_x $odd_x R0 -1 $pin_x $sram_width $m5_origin $m5_pitch]
  lappend placements [list u_key_even_row$row.u_macro $even_x MY] [list u_key_odd_row$row.u_macro $odd_x R0]
  set even_x [expr {$even_x + $sram_width + $pin_channel}]
  set odd_x [expr {$odd_x - $sram_width - $pin_channel}]
}
set middle [expr {($center_west + $center_east) / 2}]
set desc_x [sram_x [expr {$middle - $sram_width / 2}] R0 -1 $pin_x $sram_width $m5_origin $m5_pitch]
lappend placements [list u_desc_ram.u_macro $desc_x R0]

foreach placement $placements {
  lassign $placement name x orientation
  if {[$block findInst $name] eq "NULL"} {
    error "macros: no SRAM instance $name"
  }
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($sram_y) / $dbu}]] \
    -orientation $orientation -exact
}

# Every macro is fixed, so the macro placer that follows has nothing left to move.
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    incr macro_count
  }
}
if {$macro_count != [llength $tiles] + [llength $placements]} {
  error "macros: placed [expr {[llength $tiles] + [llength $placements]}] of $macro_count macros"
}

# Gaps in front of each SRAM pin edge, to the next macro or the feeder
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  }
}
set edges [lsort -integer -index 0 $edges]
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  lassign [lindex $edges $i] west_min west_max west_name west_orient
  lassign [lindex $edges [expr {$i + 1}]] east_min east_max east_name east_orient
  set gap [expr {double($east_min - $west_max) / $dbu}]
  set facing [expr {($west_orient eq "MY" && [string match *u_macro $west_name]) || \
    ($east_orient eq "R0" && [string match *u_macro $east_name])}]
  puts [format "macros: %-24s %-24s %7.3f um%s" $west_name $east_name $gap [expr {$facing ? " (pin edge)" : ""}]]
  if {$facing && $gap < $::env(SRAM_PIN_CHANNEL)} {
    error "macros: pin edge between $west_name and $east_name has only $gap um"
  }
}
