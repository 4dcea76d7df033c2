# Pictures of the top's clk tree, from its DEF, in openroad -gui with QT_QPA_PLATFORM=offscreen
# The exit code of openroad -gui is 0 even after a failure, so the caller reads the log.
# Environment: LAYOUT_DEF, TILE_VIEWS, CLOCK_IMAGE, CLOCK_CENTRE_IMAGE, CLOCK_CHAINS

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/tile.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
  puts "clock picture: FAIL, $text"
  exit 1
}

proc place {inst} {
  set box [$inst getBBox]
  format "(%.2f, %.2f)" [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Cells that the tree passes through, and the pin that it enters by
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV)x} $master]} {
    return A
  }
  if {[regexp {^ICGx} $master]} {
    return CLK
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [tree_input $inst] ne ""} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Trace back to the port
# Each step goes from a net to its one driver. Anything but a tree cell or the clk port as
# the driver, a net with no driver or with two, or a loop, stops the picture.
proc trace {iterm} {
  set chain {}
  set nets {}
  set net [$iterm getNet]
  set start "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  while {1} {
    if {$net eq "NULL"} {
      fail "$start: the pin after [llength $chain] tree cells is on no net"
    }
    if {[lsearch -exact $nets $net] >= 0} {
      fail "$start: the tree loops at net [$net getName]"
    }
    lappend nets $net
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $bterm
      }
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] != 1} {
      fail "$start: net [$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne "clk"} {
        fail "$start: net [$net getName] comes from port [$driver getName], not from clk"
      }
      return [list [lreverse $chain] $nets]
    }
    set inst [$driver getInst]
    set pin [tree_input $inst]
    if {$pin eq ""} {
      fail "$start: net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), which is no tree cell"
    }
    lappend chain $inst
    set net [[$inst findITerm $pin] getNet]
  }
}

# Whole tree, forward from the port
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  fail "no net clk in $::env(LAYOUT_DEF)"
}
set tree_nets [dict create]
set tree_cells [dict create]
set queue [list $clock_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $tree_nets $net]} {
    continue
  }
  dict set tree_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [tree_input $inst] eq [[$iterm getMTerm] getName]} {
      dict set tree_cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "clock picture: the clk tree has [dict size $tree_cells] cells on [dict size $tree_nets] nets"

# Tiles' clock pins
set report {}
set strong_nets [dict create]
set strong_cells [dict create]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles in $::env(LAYOUT_DEF), not 8"
}
foreach tile $tiles {
  set iterm [$tile findITerm clk]
  if {$iterm eq "NULL"} {
    fail "tile [$tile getName] has no clk pin"
  }
  lassign [trace $iterm] chain nets
  foreach net $nets {
    dict set strong_nets $net 1
  }
  foreach inst $chain {
    dict set strong_cells $inst 1
  }
  lappend report "[$tile getName]/clk at [pin_place $iterm], [llength $chain] tree cells:"
  lappend report "  port clk"
  foreach inst $chain {
    lappend report "  [$inst getName] [[$inst getMaster] getName] [place $inst]"
  }
  lappend report ""
}

# Ingress registers, grouped by the cell that clocks them
set ingress_nets [dict create]
set ingress_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match u_ingress.* [$inst getName]] && [is_register $inst]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lassign [trace $iterm] chain nets
        foreach net $nets {
          dict set ingress_nets $net 1
        }
        foreach cell $chain {
          dict set ingress_cells $cell 1
        }
        dict lappend registers $chain $inst
      }
    }
  }
}
if {[dict size $registers] == 0} {
  fail "no register of u_ingress in $::env(LAYOUT_DEF)"
}
set register_count 0
foreach chain [lsort -command {apply {{a b} {string compare [[lindex $a end] getName] [[lindex $b end] getName]}}} [dict keys $registers]] {
  set group [dict get $registers $chain]
  incr register_count [llength $group]
  set names [lsort [lmap inst $group {$inst getName}]]
  lappend report "u_ingress, [llength $group] registers ([lindex $names 0] to [lindex $names end]), [llength $chain] tree cells:"
  lappend report "  port clk"
  foreach inst $chain {
    lappend report "  [$inst getName] [[$inst getMaster] getName] [place $inst]"
  }
  lappend report ""
}
set gates [llength [lsearch -all -regexp [lmap cell [dict keys $ingress_cells] {[$cell getMaster] getName}] {^ICG}]]

# SRAMs' clock pins, each behind its own clock gate
set sram_nets [dict create]
set sram_cells [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 7} {
  fail "[llength $srams] SRAMs in $::env(LAYOUT_DEF), not 7"
}
foreach sram $srams {
  set iterm [$sram findITerm clk]
  lassign [trace $iterm] chain nets
  if {![string match ICG* [[[lindex $chain end] getMaster] getName]]} {
    fail "[$sram getName]/clk is not driven by a clock gate"
  }
  foreach net $nets {
    dict set sram_nets $net 1
  }
  foreach cell $chain {
    dict set sram_cells $cell 1
  }
  lappend report "[$sram getName]/clk at [pin_place $iterm], [llength $chain] tree cells:"
  lappend report "  port clk"
  foreach inst $chain {
    lappend report "  [$inst getName] [[$inst getMaster] getName] [place $inst]"
  }
  lappend report ""
}

# Gated branches: every tree net behind a clock gate
set gated_nets [dict create]
set gate_count 0
dict for {inst unused} $tree_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $gated_nets $net]} {
      continue
    }
    dict set gated_nets $net 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_input $cell] eq [[$iterm getMTerm] getName]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
set summary "[llength $tiles] tile clock pins, $register_count ingress registers and [llength $srams] SRAM clock pins traced to port clk; the ingress branch has $gates clock gates; $gate_count clock gates drive [dict size $gated_nets] nets"
puts "clock picture: $summary"
set file [open $::env(CLOCK_CHAINS) w]
puts $file "Clock chains of $::env(LAYOUT_DEF), from port clk; places in um are pin centres for the tiles and cell centres for the tree"
puts $file "$summary\n"
puts $file [join $report "\n"]
close $file

# Routes of the tree's nets, from the DEF's text: each segment as {net layer x1 y1 x2 y2}
set wanted [dict create]
dict for {net unused} $tree_nets {
  dict set wanted [$net getName] $net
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
    set current ""
    foreach form [list $name [string map {\\ {}} $name]] {
      if {[dict exists $wanted $form]} {
        set current [dict get $wanted $form]
      }
    }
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
        lappend segments [list $current $layer {*}$last $x $y]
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
set routed [dict create]
foreach segment $segments {
  dict set routed [lindex $segment 0] 1
}
dict for {net unused} [dict merge $strong_nets $ingress_nets $sram_nets] {
  if {![dict exists $routed $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "net [$net getName] on a traced chain has no route in $::env(LAYOUT_DEF)"
  }
}
puts "clock picture: [llength $segments] wire segments on [dict size $routed] tree nets"

# Session copy
# The picture has no colours of its own outside the GUI's highlights, so each group of the
# tree becomes one new net, with its segments and cell marks as special wires that are wider
# than the real ones, and the real wires of every net are taken out.
set groups {tiles ingress sram gated rest}
set widths {tiles 3.0 ingress 1.6 sram 2.0 gated 0.6 rest 0.3}
set marks {tiles 6.0 ingress 3.0 sram 4.0 gated 0 rest 0}
set colours {tiles 4 ingress 2 sram 1 gated 3 rest 5}
foreach group $groups {
  set picture_net($group) [odb::dbNet_create $block clock_picture_$group]
  set picture_wire($group) [odb::dbSWire_create $picture_net($group) ROUTED]
}
proc group_of {net} {
  if {[dict exists $::strong_nets $net]} {
    return tiles
  }
  if {[dict exists $::ingress_nets $net]} {
    return ingress
  }
  if {[dict exists $::sram_nets $net]} {
    return sram
  }
  if {[dict exists $::gated_nets $net]} {
    return gated
  }
  return rest
}
foreach segment $segments {
  lassign $segment net name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "net [$net getName] has a route on $name, which the technology lacks"
  }
  set group [group_of $net]
  set half [expr {round([dict get $widths $group] * $dbu / 2)}]
  odb::dbSBox_create $picture_wire($group) $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] STRIPE
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Cells
set mark_layer [$tech findLayer M7]
set cell_groups [dict create]
dict for {inst unused} $tree_cells {
  dict set cell_groups $inst rest
}
dict for {inst unused} $sram_cells {
  dict set cell_groups $inst sram
}
dict for {inst unused} $ingress_cells {
  dict set cell_groups $inst ingress
}
dict for {inst unused} $strong_cells {
  dict set cell_groups $inst tiles
}
proc mark {group x y} {
  set half [expr {round([dict get $::marks $group] * $::dbu / 2)}]
  if {$half > 0} {
    odb::dbSBox_create $::picture_wire($group) $::mark_layer [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}] STRIPE
  }
}
foreach tile $tiles {
  lassign [[$tile findITerm clk] getAvgXY] found x y
  mark tiles $x $y
}
dict for {inst group} $cell_groups {
  set box [$inst getBBox]
  mark $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$group ni {rest gated}} {
    gui::highlight_inst [$inst getName] [dict get $colours $group]
  }
}
foreach inst [concat {*}[dict values $registers]] {
  gui::highlight_inst [$inst getName] [dict get $colours ingress]
}
foreach group $groups {
  gui::highlight_net [$picture_net($group) getName] [dict get $colours $group]
}

# Labels
set port [[$block findBTerm clk] getBBox]
add_label -position [list [expr {double([$port xMin]) / $dbu}] [expr {double([$port yMin]) / $dbu - 3}]] \
  -anchor "top center" -color white -size 16 "clk"
set ingress_x {}
set ingress_y {}
foreach inst [concat {*}[dict values $registers]] {
  set box [$inst getBBox]
  lappend ingress_x [$box xMin] [$box xMax]
  lappend ingress_y [$box yMin]
}
add_label -position [list [expr {double([tcl::mathfunc::min {*}$ingress_x] + [tcl::mathfunc::max {*}$ingress_x]) / 2 / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}$ingress_y]) / $dbu - 2}]] -anchor "top center" -color cyan -size 14 "u_ingress"

foreach sram $srams {
  gui::highlight_inst [$sram getName] [dict get $colours sram]
}

# Images
set options {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
# The whole die needs its area given, because the offscreen window has no size to fit. The
# command only warns when it can't write, so each picture is checked for.
set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
foreach {image area resolution} [list $::env(CLOCK_IMAGE) $die_area 0.4 $::env(CLOCK_CENTRE_IMAGE) {230 -2 470 117} 0.2] {
  file delete $image
  save_image -area $area -resolution $resolution {*}$options $image
  if {![file exists $image]} {
    fail "no picture written to $image"
  }
  puts "clock picture: $image"
}
puts "clock picture: done"
exit
