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

# Spare buffer in front of a load pin
# The nearest free spare of the named kind takes the pin's net at its input and drives the pin.
if {[env_var_exists_and_non_empty METAL_ECO_BUFFER_PIN]} {
  lassign [split $::env(METAL_ECO_BUFFER_PIN) /] load_name load_pin
  set load [find_inst $load_name]
  set load_iterm [$load findITerm $load_pin]
  set signal [$load_iterm getNet]
  lassign [$load getLocation] load_x load_y

  set spare {}
  set best {}
  foreach inst [$block getInsts] {
    if {![string match $::env(METAL_ECO_SPARE_NAME) [$inst getName]]
        || ![string match $::env(METAL_ECO_SPARE_MASTER) [[$inst getMaster] getName]]} {
      continue
    }
    lassign [output_net $inst] spare_output spare_net
    if {$spare_net ne "NULL" && [llength [$spare_net getITerms]] > 1} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set spare $inst
    }
  }
  if {$spare eq {}} {
    error "metal eco: no free spare $::env(METAL_ECO_SPARE_MASTER)"
  }

  set spare_input {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set spare_input $iterm
    }
  }
  set tie_net [$spare_input getNet]
  release $tie_net
  release $signal
  $spare setDoNotTouch 0
  $spare_input disconnect
  $spare_input connect $signal
  set buffered [driven_net $spare "metal_eco_buffered_1"]
  $load_iterm disconnect
  $load_iterm connect $buffered
  $spare setDoNotTouch 1
  lappend touched $signal $buffered
  if {$tie_net ne "NULL"} {
    lappend touched $tie_net
  }
  note [format "spare [$spare getName] ([[$spare getMaster] getName]) drives $load_name/$load_pin from [$signal getName], %.1f um away" \
    [expr {double($best) / $dbu}]]
}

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
