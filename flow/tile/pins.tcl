# North-edge pins on M5, bit j of every bus word above bit column j

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set core_left [[$block getCoreArea] xMin]
set die_top [[$block getDieArea] yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_pitch [expr {$::env(TILE_COLUMN_SITES) * $site_width}]
set columns $::env(TILE_COLUMNS)

# M5 tracks clear of the straps
# A pin keeps the layer's spacing and one more track from every M5 supply shape.
set clearance [expr {round((0.040 + 0.012 + 0.048) * $dbu)}]
set keepout {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend keepout [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
if {![llength $keepout]} {
  error "pins: no M5 straps found, the grid must come first"
}

set free_tracks {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  set clear 1
  foreach range $keepout {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $x
  }
}

# Pins by column
# A bus whose width is a whole number of 32-bit words is sliced by bit. Other ports go
# one to a column from the middle outwards, with clk in the middle.
set signal_names {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_names [$term getName]
  }
}

set bus_width [dict create]
foreach name $signal_names {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $bus_width $bus] || [dict get $bus_width $bus] <= $bit} {
      dict set bus_width $bus [expr {$bit + 1}]
    }
  }
}

set column_pins [dict create]
set control_pins {}
foreach name [lsort -dictionary $signal_names] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [dict get $bus_width $bus] % $columns == 0} {
    dict lappend column_pins [expr {$bit % $columns}] $name
  } elseif {$name eq "clk"} {
    set control_pins [linsert $control_pins 0 $name]
  } else {
    lappend control_pins $name
  }
}

set middle [expr {$columns / 2}]
set step 0
foreach name $control_pins {
  set offset [expr {($step + 1) / 2}]
  set column [expr {$step % 2 ? $middle - $offset : $middle + $offset}]
  dict lappend column_pins $column $name
  incr step
}

# Placement
# Each column spreads its pins evenly over its free tracks.
set pin_length 0.24
set placed 0
for {set column 0} {$column < $columns} {incr column} {
  set left [expr {$core_left + $column * $column_pitch}]
  set right [expr {$left + $column_pitch}]
  set tracks [lmap x $free_tracks {expr {$x > $left && $x < $right ? $x : [continue]}}]
  set names {}
  if {[dict exists $column_pins $column]} {
    set names [dict get $column_pins $column]
  }
  if {[llength $names] > [llength $tracks]} {
    error "pins: column $column has [llength $names] pins for [llength $tracks] free tracks"
  }
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name [lindex $names $i] -layer M5 -pin_size [list 0.024 $pin_length] \
      -location [list [expr {double($x) / $dbu}] [expr {double($die_top) / $dbu - $pin_length / 2}]]
    incr placed
  }
}

if {$placed != [llength $signal_names]} {
  error "pins: placed $placed of [llength $signal_names] ports"
}
puts "pins: $placed ports on M5 along the north edge, [llength $control_pins] of them unsliced"
