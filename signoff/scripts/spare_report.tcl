# Spare cells of a layout: count, area, utilization, leakage and clock power at the typical corner
# Environment: LAYOUT_DEF, LAYOUT_LEFS, LAYOUT_LIBS, LAYOUT_SDC, LAYOUT_VOLTAGE, SPARE_CONFIG
# (the level's flow settings), SPARE_LIST (written) and SPARE_USED (the spares that the ledger
# gives as used in this layout, one "NAME CELL" a line)

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "spare report: problem: $text"
}

read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares in use, from the ledger
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set ledger [open $::env(SPARE_USED)]
  foreach line [split [read $ledger] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2} {
      error "spare report: cannot read the line '$line' of $::env(SPARE_USED)"
    }
    dict set used [lindex $line 0] [lindex $line 1]
  }
  close $ledger
}

# Spares by group and cell, and the level's other cells
set physical {^(TAPCELL|FILLER|DECAP)}
set others 0
set groups [dict create]
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical [$master getName]]} {
    continue
  }
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    incr others
    continue
  }
  dict lappend groups $group $inst
  lappend spares $inst
}
if {[llength $spares] == 0} {
  problem "no spare cells"
}
dict for {name cell} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_g\d+_} $name]} {
    problem "$name, which the ledger gives as used, is not a spare of the layout"
  } elseif {[[$inst getMaster] getName] ne $cell} {
    problem "$name is [[$inst getMaster] getName], the ledger gives $cell"
  }
}
proc is_used {inst} {
  dict exists $::used [$inst getName]
}

# Utilization of the rows, fillers and decaps aside, with and without the spares
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set spare_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    if {[is_used $inst]} {
      set used_area [expr {$used_area + $area}]
    }
  }
}

# Each group holds the planned cells and one tie cell, fixed where they were placed.
# A free spare has its inputs on the group's tie net, or on the clock, scan_en and the chain
# for the flop, and its outputs open but for the flop's. A spare in use has an input on a
# signal net that no tie cell drives, no open input, and a load on an output.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[regexp {^spare_g\d+_(low|high)$} [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc load_count {iterm net} {
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

proc check_wired {inst group tie_net} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set flop [string match SDF* $master]
  set inputs 0
  set signals 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[string match TIELO* $master]} {
        # The tie cell in use still ties its group, so only loads outside the group count.
        if {$net ne $tie_net} {
          problem "$name/$pin does not drive ${group}_low"
          continue
        }
        foreach load [$net getITerms] {
          if {![string match ${group}_* [[$load getInst] getName]]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      } else {
        incr loads [load_count $iterm $net]
      }
    } elseif {$flop && $pin in {CLK SE SI}} {
      if {$net eq "NULL" || $net eq $tie_net} {
        problem "$name/$pin is [expr {$net eq "NULL" ? "open" : "tied"}]"
      }
    } else {
      incr inputs
      if {$net eq "NULL"} {
        problem "$name/$pin is on no net, and the spare is in use"
      } elseif {![tie_driven $net]} {
        incr signals
      }
    }
  }
  if {$inputs > 0 && $signals == 0} {
    problem "$name is given as used in the ledger, but is still tied: no input is on a signal net"
  }
  if {$loads == 0} {
    problem "$name is given as used in the ledger, but its output drives no load"
  }
}

proc check_free {inst group tie_net} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set flop [string match SDF* $master]
  set wired 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[string match TIELO* $master]} {
        if {$net ne $tie_net} {
          problem "$name/$pin does not drive ${group}_low"
        } else {
          foreach load [$net getITerms] {
            if {![string match ${group}_* [[$load getInst] getName]]} {
              problem "$name/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName], outside its group"
              set wired 1
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            problem "$name/$pin drives a port"
            set wired 1
          }
        }
      } elseif {$net ne "NULL" && !$flop} {
        problem "$name/$pin drives [$net getName]"
        if {[load_count $iterm $net] > 0} {
          set wired 1
        }
      }
    } elseif {$flop && $pin in {CLK SE SI}} {
      if {$net eq "NULL" || $net eq $tie_net} {
        problem "$name/$pin is [expr {$net eq "NULL" ? "open" : "tied"}]"
      }
    } elseif {$net ne $tie_net} {
      problem "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_low"
      if {$net ne "NULL"} {
        set wired 1
      }
    }
  }
  if {$wired} {
    problem "$name is wired, but the ledger gives it as free"
  }
}

set config [open $::env(SPARE_CONFIG)]
set settings [string map [list "\\\n" " "] [read $config]]
close $config
if {![regexp -line {^\s*export\s+SPARE_CELLS\s*=\s*(.*)$} $settings -> cells]} {
  error "spare report: no SPARE_CELLS in $::env(SPARE_CONFIG)"
}
set planned [dict create TIELOx1_ASAP7_75t_R 1]
foreach {name count} $cells {
  dict incr planned $name $count
}
set by_cell [dict create]
set used_by_cell [dict create]
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
    dict incr by_cell [[$inst getMaster] getName]
    if {[is_used $inst]} {
      dict incr used_by_cell [[$inst getMaster] getName]
    }
  }
  dict for {name count} $planned {
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$have != $count} {
      problem "$group has $have $name, planned $count"
    }
  }
  dict for {name count} $found {
    if {![dict exists $planned $name]} {
      problem "$group has $count $name, which the plan does not name"
    }
  }
  set tie_net [$block findNet ${group}_low]
  if {$tie_net eq "NULL"} {
    problem "$group has no tie net ${group}_low"
    continue
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      problem "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[is_used $inst]} {
      check_wired $inst $group $tie_net
    } else {
      check_free $inst $group $tie_net
    }
  }
}

# The list for comparing layouts: name, cell, place and orientation
set list [open $::env(SPARE_LIST) w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign [$inst getLocation] x y
  puts $list "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $list

# Figures
set used_count [llength [lsearch -all -inline -exact [lmap inst $spares {is_used $inst}] 1]]
puts [format "spare report: %d groups, %d spare cells, %.2f um2" [dict size $groups] [llength $spares] \
  [expr {$spare_area / $dbu / $dbu}]]
puts [format "spare report: free %d cells, %.2f um2; used %d cells, %.2f um2" \
  [expr {[llength $spares] - $used_count}] [expr {($spare_area - $used_area) / $dbu / $dbu}] \
  $used_count [expr {$used_area / $dbu / $dbu}]]
puts [format "spare report: %d other cells (macros, taps, fillers and decaps aside), spares %.2f%% of them" \
  $others [expr {100.0 * [llength $spares] / $others}]]
foreach name [lsort [dict keys $by_cell]] {
  set taken [expr {[dict exists $used_by_cell $name] ? [dict get $used_by_cell $name] : 0}]
  puts [format "spare report: cell %-22s %4d, used %d, free %d" $name [dict get $by_cell $name] $taken \
    [expr {[dict get $by_cell $name] - $taken}]]
}
puts [format "spare report: rows %.1f um2, cells %.1f um2, utilization %.2f%% with the spares and %.2f%% without" \
  [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}] \
  [expr {100 * ($cell_area - $spare_area) / $row_area}]]

# Power at the typical corner, in functional mode with scan_en low
# A free flop's D, SI and SE are set still, so its internal power is the clock's alone. A
# flop in use keeps the activity that the tool gives its inputs. The clock pin's own
# switching is C V^2 f.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set scene [sta::cmd_scene]
foreach state {free used} {
  foreach figure {leakage clock_internal clock_switching flops} {
    dict set power_of $state $figure 0.0
  }
}
foreach inst $spares {
  if {[string match SDF* [[$inst getMaster] getName]] && ![is_used $inst]} {
    foreach pin {D SI SE} {
      set_power_activity -pins [get_pins [$inst getName]/$pin] -activity 0 -duty 0
    }
  }
}
foreach inst $spares {
  set state [expr {[is_used $inst] ? "used" : "free"}]
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  dict set power_of $state leakage [expr {[dict get $power_of $state leakage] + [lindex $power 2]}]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set power_of $state flops [expr {[dict get $power_of $state flops] + 1}]
    dict set power_of $state clock_internal [expr {[dict get $power_of $state clock_internal] + [lindex $power 0]}]
    set clock_pin [get_pins [$inst getName]/CLK]
    set clock [lindex [get_property $clock_pin clocks] 0]
    if {$clock eq ""} {
      problem "[$inst getName]/CLK has no clock"
      continue
    }
    set period [expr {[get_property $clock period] * 1e-12}]
    set lib_pin [get_lib_pins [get_property [get_cells [$inst getName]] ref_name]/CLK]
    set capacitance [expr {[get_property $lib_pin capacitance] * 1e-15}]
    dict set power_of $state clock_switching \
      [expr {[dict get $power_of $state clock_switching] + $capacitance * $::env(LAYOUT_VOLTAGE) ** 2 / $period}]
  }
}
proc total {figure} {
  expr {[dict get $::power_of free $figure] + [dict get $::power_of used $figure]}
}
puts [format "spare report: leakage at the typical corner %.1f nW, %.3f nW a cell" \
  [expr {[total leakage] * 1e9}] [expr {[total leakage] * 1e9 / max(1, [llength $spares])}]]
puts [format "spare report: leakage free %.1f nW, used %.1f nW" \
  [expr {[dict get $power_of free leakage] * 1e9}] [expr {[dict get $power_of used leakage] * 1e9}]]
puts [format "spare report: %d spare flops, clock power %.3f uW (internal %.3f, pin switching %.3f)" \
  [expr {int([total flops])}] [expr {([total clock_internal] + [total clock_switching]) * 1e6}] \
  [expr {[total clock_internal] * 1e6}] [expr {[total clock_switching] * 1e6}]]
foreach state {free used} {
  puts [format "spare report: %s flops %d, clock power %.3f uW (internal %.3f, pin switching %.3f)" $state \
    [expr {int([dict get $power_of $state flops])}] \
    [expr {([dict get $power_of $state clock_internal] + [dict get $power_of $state clock_switching]) * 1e6}] \
    [expr {[dict get $power_of $state clock_internal] * 1e6}] [expr {[dict get $power_of $state clock_switching] * 1e6}]]
}

if {[llength $problems] > 0} {
  puts "spare report: FAIL, [llength $problems] problems"
  exit 1
}
puts "spare report: PASS"
