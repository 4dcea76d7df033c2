# Picture of a metal-only revision of the top: its spares in use and its rerouted nets
# Environment: LAYOUT_DEF, LAYOUT_LEFS, LAYOUT_IMAGE, REVISION_USED (the ledger's "NAME CELL"
# list for this layout) and REVISION_NETS (the revision's report, or net names one a line)

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
  puts "revision picture: FAIL, $text"
  exit 1
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    fail "no net $name in $::env(LAYOUT_DEF)"
  }
  return $net
}

# Spares in use, from the ledger
set used {}
set file [open $::env(REVISION_USED)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 2} {
    fail "cannot read the line '$line' of $::env(REVISION_USED)"
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    fail "the ledger's spare [lindex $line 0] is not in the layout"
  }
  lappend used $inst
}
close $file

# Rerouted nets, from the revision's report or a plain list
# The report's own notes on the revision bits, the route and the cells are read too, and
# any other line stops the picture.
set nets [dict create]
set routed_count ""
set named 0
set file [open $::env(REVISION_NETS)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^net (\S+) rerouted$} $line -> name]} {
    dict set nets $name report
    incr named
  } elseif {[regexp {^spare (\S+) \((\S+)\) drives (.+?) from ([^\s,]+)(,.*)?$} $line -> spare cell load source]} {
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [lsearch -exact $used $inst] < 0} {
      fail "the report wires spare $spare, which the ledger gives as free"
    }
    dict set nets $source report
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] report
      }
    }
  } elseif {[regexp {^revision bit \d+: \d+ loads moved from (\S+) to (\S+)$} $line -> from to]
            || [regexp {^tile \S+ clock pin moved from (\S+) to (\S+)$} $line -> from to]
            || [regexp {^cell \S+ \(\S+\) bypassed, input moved from (\S+) to (\S+)$} $line -> from to]
            || [regexp {^cell \S+ \(\S+\) bypassed: \d+ loads moved from (\S+) to \S+, input tied to (\S+)$} $line -> from to]
            || [regexp {^load \S+ moved from (\S+) to (\S+)$} $line -> from to]} {
    dict set nets $from report
    dict set nets $to report
  } elseif {[regexp {^global route: (\d+) nets rerouted$} $line -> routed_count]} {
  } elseif {[regexp {^(cells: |revision 0x[0-9a-fA-F]+$|\d+ cells bypassed$|\d+ registers' loads moved$)} $line]
            || [regexp {^register \S+: \d+ loads moved to the output of \S+, its scan link kept$} $line]} {
  } elseif {[regexp {^\S+$} $line]} {
    dict set nets $line list
  } else {
    fail "cannot read line $number of $::env(REVISION_NETS): $line"
  }
}
close $file
if {[llength $used] == 0 && [dict size $nets] == 0} {
  fail "no spare in use and no rerouted net"
}
set drawn_nets {}
foreach name [dict keys $nets] {
  lappend drawn_nets [find_net $name]
}
if {$routed_count ne ""} {
  puts "revision picture: the report counts $routed_count rerouted nets, [dict size $nets] are named"
  if {$named > 0 && $named != $routed_count} {
    fail "the report counts $routed_count rerouted nets and lists $named"
  }
}

# Routes of those nets, from the DEF's text: each wire segment as {layer x1 y1 x2 y2}
set wanted [dict create]
foreach net $drawn_nets {
  dict set wanted [$net getName] 1
}
set segments {}
set file [open $::env(LAYOUT_DEF)]
set in_nets 0
set current ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current [expr {[dict exists $wanted [string map {\\ {}} $name]] || [dict exists $wanted $name] ? $name : ""}]
    set layer ""
  }
  if {$current eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {ROUTED NEW FIXED COVER NOSHIELD}} {
      set layer [lindex $words [incr index]]
      set last ""
    } elseif {$word in {RECT VIRTUAL}} {
      set index [lsearch -start $index -exact $words ")"]
    } elseif {$word eq "(" && $layer ne ""} {
      set close [lsearch -start $index -exact $words ")"]
      lassign [lrange $words [expr {$index + 1}] [expr {$close - 1}]] x y
      if {$last ne ""} {
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        lappend segments [list $layer {*}$last $x $y]
      }
      set last [list $x $y]
      set index $close
    }
  }
  if {[string match "*;" [string trim $line]]} {
    set current ""
  }
}
close $file

# Session copy: the spares in use stay, every other cell and wire goes, so the rerouted nets
# are the only routes left. Each macro is replaced by a bare outline of its size with its
# name, because its pins and obstructions would cover the routes. The real wires are too thin
# for the picture, so each segment is drawn again as a blockage 0.6 um wide on its layer.
set lib [lindex [[ord::get_db] getLibs] 0]
set outlines [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [$inst getName]
    set box [$inst getBBox]
    set size [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    if {![dict exists $outlines $size]} {
      set outline [odb::dbMaster_create $lib "revision_outline_[dict size $outlines]"]
      $outline setWidth [lindex $size 0]
      $outline setHeight [lindex $size 1]
      $outline setType BLOCK
      $outline setFrozen
      dict set outlines $size $outline
    }
    set location [list [$box xMin] [$box yMin]]
    odb::dbInst_destroy $inst
    set copy [odb::dbInst_create $block [dict get $outlines $size] $name]
    $copy setLocation {*}$location
    $copy setPlacementStatus FIRM
  } elseif {[lsearch -exact $used $inst] < 0} {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set half [expr {round(0.3 * $dbu)}]
foreach segment $segments {
  lassign $segment name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "the route of a rerouted net is on $name, which the technology lacks"
  }
  odb::dbObstruction_create $block $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
}

# Marks and labels
# A label is an instance of a block master made for this session, so that its name is drawn
# in its box. Labels of one group are stacked, away from the die's nearer edge.
set mark_layer [$tech findLayer M9]
set die [$block getDieArea]
set stacked [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set mark [expr {2 * $dbu}]
  odb::dbObstruction_create $block $mark_layer [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]

  set text "[$inst getName] [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]"
  set master [odb::dbMaster_create $lib "revision_label_[$inst getName]"]
  $master setWidth [expr {round([string length $text] * 0.9 * $dbu)}]
  $master setHeight [expr {round(3.5 * $dbu)}]
  $master setType BLOCK
  $master setFrozen
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  dict incr stacked $group
  set level [dict get $stacked $group]
  set step [expr {round(4.0 * $dbu)}]
  if {$y > ([$die yMin] + [$die yMax]) / 2} {
    set label_y [expr {$y - $mark - $level * $step}]
  } else {
    set label_y [expr {$y + $mark + ($level - 1) * $step}]
  }
  set label [odb::dbInst_create $block $master $text]
  $label setLocation [expr {$x - [$master getWidth] / 2}] $label_y
  $label setPlacementStatus FIRM
  puts "revision picture: spare $text at ([format %.2f [expr {double($x) / $dbu}]], [format %.2f [expr {double($y) / $dbu}]]) um"
}
foreach net $drawn_nets {
  puts "revision picture: net [$net getName]"
}
puts "revision picture: [llength $used] spares, [llength $drawn_nets] nets, [llength $segments] wire segments"
if {[llength $drawn_nets] > 0 && [llength $segments] == 0} {
  fail "none of the rerouted nets has a route in $::env(LAYOUT_DEF)"
}

set options {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution 0.1 {*}$options $::env(LAYOUT_IMAGE)
puts "revision picture: $::env(LAYOUT_IMAGE)"
