# Spare cells of a layout: count, area, utilization, leakage and clock power at the typical corner
# Environment: LAYOUT_DEF, LAYOUT_LEFS, LAYOUT_LIBS, LAYOUT_SDC, LAYOUT_VOLTAGE, SPARE_CONFIG
# (the level's flow settings) and SPARE_LIST (written)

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

# Utilization of the rows, fillers and decaps aside, with and without the spares
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}

# Each group holds the planned cells and one tie cell, fixed where they were placed.
# Inputs are on the group's tie net, or on the clock, scan_en and the chain for the flop, and
# outputs are open but for the flop's.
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
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
    dict incr by_cell [[$inst getMaster] getName]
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
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      problem "$name is [$inst getPlacementStatus], not fixed"
    }
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* [[$inst getMaster] getName]]} {
          if {$net ne $tie_net} {
            problem "$name/$pin does not drive ${group}_low"
          }
        } elseif {$net ne "NULL" && !$flop} {
          problem "$name/$pin drives [$net getName]"
        }
      } elseif {$flop && $pin in {CLK SE SI}} {
        if {$net eq "NULL" || $net eq $tie_net} {
          problem "$name/$pin is [expr {$net eq "NULL" ? "open" : "tied"}]"
        }
      } elseif {$net ne $tie_net} {
        problem "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_low"
      }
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
puts [format "spare report: %d groups, %d spare cells, %.2f um2" [dict size $groups] [llength $spares] \
  [expr {$spare_area / $dbu / $dbu}]]
puts [format "spare report: %d other cells (macros, taps, fillers and decaps aside), spares %.2f%% of them" \
  $others [expr {100.0 * [llength $spares] / $others}]]
foreach name [lsort [dict keys $by_cell]] {
  puts [format "spare report: cell %-22s %4d" $name [dict get $by_cell $name]]
}
puts [format "spare report: rows %.1f um2, cells %.1f um2, utilization %.2f%% with the spares and %.2f%% without" \
  [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}] \
  [expr {100 * ($cell_area - $spare_area) / $row_area}]]

# Power at the typical corner, in functional mode with scan_en low
# The flops' D, SI and SE are set still, so their internal power is the clock's alone. The
# clock pin's own switching is C V^2 f.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set scene [sta::cmd_scene]
set leakage 0.0
set clock_internal 0.0
set clock_switching 0.0
set flops 0
foreach inst $spares {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    foreach pin {D SI SE} {
      set_power_activity -pins [get_pins [$inst getName]/$pin] -activity 0 -duty 0
    }
  }
}
foreach inst $spares {
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  set leakage [expr {$leakage + [lindex $power 2]}]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    set clock_internal [expr {$clock_internal + [lindex $power 0]}]
    set clock_pin [get_pins [$inst getName]/CLK]
    set clock [lindex [get_property $clock_pin clocks] 0]
    if {$clock eq ""} {
      problem "[$inst getName]/CLK has no clock"
      continue
    }
    set period [expr {[get_property $clock period] * 1e-12}]
    set lib_pin [get_lib_pins [get_property [get_cells [$inst getName]] ref_name]/CLK]
    set capacitance [expr {[get_property $lib_pin capacitance] * 1e-15}]
    set clock_switching [expr {$clock_switching + $capacitance * $::env(LAYOUT_VOLTAGE) ** 2 / $period}]
  }
}
puts [format "spare report: leakage at the typical corner %.1f nW, %.3f nW a cell" \
  [expr {$leakage * 1e9}] [expr {$leakage * 1e9 / max(1, [llength $spares])}]]
puts [format "spare report: %d spare flops, clock power %.3f uW (internal %.3f, pin switching %.3f)" \
  $flops [expr {($clock_internal + $clock_switching) * 1e6}] [expr {$clock_internal * 1e6}] [expr {$clock_switching * 1e6}]]

if {[llength $problems] > 0} {
  puts "spare report: FAIL, [llength $problems] problems"
  exit 1
}
puts "spare report: PASS"
