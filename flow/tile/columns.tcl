# Bit columns: the registers of the bit-sliced datapath under the north-edge pins of their bit

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set column_pitch [expr {$::env(TILE_COLUMN_SITES) * $site_width}]
set columns $::env(TILE_COLUMNS)

# Groups from the north edge down, each a pattern of register names and a row step.
# The last index of a name is the bit in the flattened word, so bit j of word k is index 32k + j.
# The capture and return registers sit next to the pins, then the output register, and the
# scratch words with a free row between registers for the operand muxes. The operand, result
# and seed registers come last, above the pipes.
set groups {
  {port 2 {^u_port\.(beat_lane|ret_data)\[}}
  {output 2 {^u_port\.(out_value|out_tag)\[}}
  {scratch 2 {^u_scratch\.g_context\[\d+\]\.g_word\[\d+\]\.stored\[}}
  {operands 2 {^g_pipe\[\d+\]\.operand_held\[}}
  {results 2 {^(u_fma0|g_second_pipe\.u_fma1)\.result\[|^seed\[}}
}

# registers by group and column, in name order within a column
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set register [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} $name] ""]
  if {![regexp {\[(\d+)\]$} $register -> bit]} {
    continue
  }
  foreach group $groups {
    lassign $group group_name step pattern
    if {[regexp $pattern $register]} {
      lappend members($group_name,[expr {$bit % $columns}]) [list $register $inst]
      break
    }
  }
}

# Cells already placed (taps) block a spot in their row.
proc overlaps {row_index low high} {
  if {![info exists ::column_blocked($row_index)]} {
    return 0
  }
  foreach range $::column_blocked($row_index) {
    if {$low < [lindex $range 1] && $high > [lindex $range 0]} {
      return 1
    }
  }
  return 0
}

set rows [lmap item [lsort -integer -decreasing -index 0 [lmap row $rows {list [[$row getBBox] yMin] $row}]] {lindex $item 1}]
for {set index 0} {$index < [llength $rows]} {incr index} {
  set row_at([[[lindex $rows $index] getBBox] yMin]) $index
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend ::column_blocked($row_at([$box yMin])) [list [$box xMin] [$box xMax]]
  }
}

# Placement, row by row from the top, each register centred in its column where a tap allows
set placed 0
for {set column 0} {$column < $columns} {incr column} {
  set left [expr {[$core xMin] + $column * $column_pitch}]
  set row_index 0
  foreach group $groups {
    lassign $group group_name step pattern
    if {![info exists members($group_name,$column)]} {
      continue
    }
    foreach item [lsort -dictionary -index 0 $members($group_name,$column)] {
      set inst [lindex $item 1]
      set width [[$inst getMaster] getWidth]
      set margin [expr {($column_pitch - $width) / 2 / $site_width * $site_width}]
      set done 0
      while {!$done} {
        if {$row_index >= [llength $rows]} {
          error "columns: column $column runs out of rows in group $group_name"
        }
        set row [lindex $rows $row_index]
        foreach offset [list $margin 0 [expr {$column_pitch - $width}]] {
          set x [expr {$left + $offset}]
          if {![overlaps $row_index $x [expr {$x + $width}]]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend ::column_blocked($row_index) [list $x [expr {$x + $width}]]
            set done 1
            break
          }
        }
        incr row_index [expr {$done ? $step : 1}]
      }
      incr placed
    }
  }
}

puts "columns: $placed registers placed in $columns columns"
foreach group $groups {
  set group_name [lindex $group 0]
  set count 0
  foreach key [array names members $group_name,*] {
    incr count [llength $members($key)]
  }
  puts "columns: $group_name $count"
}
