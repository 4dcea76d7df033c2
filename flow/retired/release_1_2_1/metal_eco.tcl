# Metal-only ECO of the routed top: rewire tie cells and spares, reroute the touched nets
#
# No cell is added, removed, resized or moved, and fill stays, so only metal and vias change.
# The revision byte is changed by moving each changed bit's loads from one tie cell of its
# revision_bit to the other. A spare buffer is put in front of a load pin by taking its input
# off its tie net. Both edits and the routes are checked against the start before the
# database is written.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(WALLAROO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set report_file [open [file rootname $::env(ECO_OUTPUT)].rpt w]
proc note {line} {
  puts "metal eco: $line"
  puts $::report_file $line
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm [$iterm getNet]]
    }
  }
  error "metal eco: [$inst getName] has no output"
}

# Net on an output pin, made if the pin has none
proc driven_net {inst name} {
  lassign [output_net $inst] iterm net
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Places of every cell, fill included, to compare at the end
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched {}

# dont_touch nets are released for the edit and the reroute, and set again before the end.
set released {}
proc release {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::released $net
  }
}

# Revision byte
# Each bit's wired tie cell is the one whose output net has loads.
set revision [expr {$::env(METAL_ECO_REVISION)}]
note [format "revision 0x%02x" $revision]
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_regs.u_revision.g_bit\[$bit\].u_bit"
  set high [find_inst $prefix.u_high]
  set low [find_inst $prefix.u_low]
  set high_net [driven_net $high "metal_eco_revision_${bit}_high"]
  set low_net [driven_net $low "metal_eco_revision_${bit}_low"]
  set high_loads [lsearch -all -inline -not -exact [$high_net getITerms] [lindex [output_net $high] 0]]
  set low_loads [lsearch -all -inline -not -exact [$low_net getITerms] [lindex [output_net $low] 0]]
  if {[llength $high_loads] && [llength $low_loads]} {
    error "metal eco: revision bit $bit is wired to both tie cells"
  }
  set wanted [expr {($revision >> $bit) & 1}]
  set current [expr {[llength $high_loads] > 0}]
  if {$wanted == $current} {
    continue
  }
  if {$wanted} {
    set from_net $low_net
    set to_net $high_net
    set loads $low_loads
  } else {
    set from_net $high_net
    set to_net $low_net
    set loads $high_loads
  }
  release $from_net
  release $to_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to_net
  }
  lappend touched $from_net $to_net
  note "revision bit $bit: [llength $loads] loads moved from [$from_net getName] to [$to_net getName]"
}

# Spares in front of the tiles' clock pins
# Each chain names the tiles that its last spare drives, then its spares in the order the
# clock passes them. The first spare takes the tiles' present clock net at its input, or the
# net named after "from". Spares are found free (input on a tie net, output open) first.
proc spare_pins {inst} {
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc centre_um {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

source $::env(METAL_ECO_SETTINGS)
foreach {chain_tiles spares} $clock_chains {
  set first_pin [[find_inst [lindex $chain_tiles 0]] findITerm clk]
  set net [$first_pin getNet]
  if {[lindex $spares 0] eq "from"} {
    set net [$block findNet [lindex $spares 1]]
    if {$net eq "NULL"} {
      error "metal eco: no net [lindex $spares 1]"
    }
    set spares [lrange $spares 2 end]
  }
  foreach spare_name $spares {
    set spare [find_inst $spare_name]
    if {![string match spare_* $spare_name]} {
      error "metal eco: $spare_name is not a spare"
    }
    lassign [spare_pins $spare] input output
    set tie_net [$input getNet]
    if {$tie_net eq "NULL" || ![regexp {^spare_g[0-9]+_(low|high)$} [$tie_net getName]]
        || ([$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1)} {
      error "metal eco: $spare_name is not free"
    }
    release $tie_net
    release $net
    $spare setDoNotTouch 0
    $input disconnect
    $input connect $net
    set next [odb::dbNet_create $block "metal_eco_clock_$spare_name"]
    $next setSigType CLOCK
    $output connect $next
    $spare setDoNotTouch 1
    lappend touched $tie_net $net $next
    lassign [centre_um $input] x y
    lassign [centre_um $first_pin] pin_x pin_y
    note [format "spare %s (%s) drives %s from %s, %.1f um from %s/clk" $spare_name [[$spare getMaster] getName] \
      [join [lmap tile $chain_tiles {set tile}] " and "] [$net getName] [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [lindex $chain_tiles 0]]
    set net $next
  }
  foreach tile $chain_tiles {
    set tile_pin [[find_inst $tile] findITerm clk]
    set old_net [$tile_pin getNet]
    release $old_net
    $tile_pin disconnect
    $tile_pin connect $net
    lappend touched $old_net
    note "tile $tile clock pin moved from [$old_net getName] to [$net getName]"
  }
}

# Bypassed cells
# A bypassed buffer's loads move to its input net. The cell stays in place, with its input on
# a tie-low net (the nearest spare group's where none is named) and its output open.
proc nearest_tie_low {inst} {
  lassign [$inst getLocation] x y
  set best {}
  set best_net {}
  foreach tie [$::block getInsts] {
    if {![string match spare_* [$tie getName]] || ![string match TIELO* [[$tie getMaster] getName]]} {
      continue
    }
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      lassign [output_net $tie] iterm best_net
    }
  }
  if {$best_net eq {} || $best_net eq "NULL"} {
    error "metal eco: no spare tie-low net near [$inst getName]"
  }
  return $best_net
}

set bypassed 0
foreach {cell_name tie_name} $bypassed_cells {
  set cell [find_inst $cell_name]
  if {$tie_name eq "nearest"} {
    set tie_net [nearest_tie_low $cell]
  } else {
    set tie_net [$block findNet $tie_name]
  }
  if {$tie_net eq "NULL"} {
    error "metal eco: no tie net $tie_name"
  }
  lassign [spare_pins $cell] input output
  set input_net [$input getNet]
  set output_net [$output getNet]
  release $input_net
  release $tie_net
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set moved 0
  if {$output_net ne "NULL"} {
    release $output_net
    foreach iterm [$output_net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set load [$iterm getInst]
      set load_kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $load_kept
      incr moved
    }
    lappend touched $output_net
  }
  $input disconnect
  $input connect $tie_net
  $cell setDoNotTouch $kept
  lappend touched $input_net $tie_net
  incr bypassed
  note "cell $cell_name ([[$cell getMaster] getName]) bypassed: $moved loads moved from [expr {$output_net eq "NULL" ? "no net" : [$output_net getName]}] to [$input_net getName], input tied to [$tie_net getName]"
}
note "$bypassed cells bypassed"

# Routes
# The global router reroutes only nets edited inside its incremental session, so each touched
# net has its wire taken off and one pin connected again there.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  note "net [$net getName] rerouted"
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt
note "global route: $rerouted nets rerouted"

set arguments [list -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "metal eco: the design has unrouted nets"
}

foreach net $released {
  $net setDoNotTouch 1
}

# A planted fault for the check below: one cell moved by a site
if {[env_var_exists_and_non_empty METAL_ECO_PLANT_MOVE]} {
  set planted [find_inst $::env(METAL_ECO_PLANT_MOVE)]
  lassign [$planted getLocation] x y
  $planted setLocation [expr {$x + [[$planted getMaster] getWidth]}] $y
}

# Base layers unchanged
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]
      || [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [dict size $start_places] != [llength [$block getInsts]]} {
  error "metal eco: $changed cells changed or moved"
}
note "cells: [dict size $start_places], none added, removed, resized or moved"

close $report_file
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
write_db $::env(ECO_OUTPUT)
