# Functional ECO of the routed top, one step a session
#
# Each step reads the database that the step before it saved (ECO_INPUT) and saves its own
# (ECO_OUTPUT), so a step that failed can be run again alone. The nets whose pins a step
# changed go to a .nets file beside its database, for the route steps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

set step $::env(ECO_STEP)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Constraints as after the clock tree, where the port delays count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(WALLAROO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set touched {}
set report_file [open [file rootname $::env(ECO_OUTPUT)].rpt w]

proc note {line} {
  puts "eco $::step: $line"
  puts $::report_file $line
}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    lappend ::touched [$net getName]
  }
}

# Database name of a netlist's instance, whose brackets the database escapes
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# Register name without the flop's suffix from synthesis
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [plain_name $name] {} key
  return $key
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
  box_center [$inst getBBox]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets that the steps from FIRST up to this one touched, by the steps' numbered names
proc earlier_nets {first} {
  set names {}
  set folder [file dirname $::env(ECO_OUTPUT)]
  foreach file [glob -nocomplain $folder/eco_*.nets] {
    set name [file tail [file rootname $file]]
    if {[string compare $name $first] >= 0 && [string compare $name [file tail [file rootname $::env(ECO_OUTPUT)]]] < 0} {
      set channel [open $file]
      lappend names {*}[read $channel]
      close $channel
    }
  }
  lsort -unique $names
}

proc slack_summary {label} {
  foreach corner $::env(CORNERS) {
    note [format "%-8s %-5s setup %8.1f ps (tns %9.1f)  hold %8.1f ps (tns %9.1f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Repair on the touched paths
#
# Cells and nets that the ECO did not touch are kept from the repair by dont_touch, which is
# taken off again after it, so that only the new cells are sized and only touched nets get
# buffers. Clock nets are kept too, new flops' leaves among them, so that no tree grows. The
# repair's cells are then legalized with every other cell LOCKED.
proc repair_touched {eco_nets parasitics} {
  global block report_file
  source $::env(ECO_PATCH)
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      dict set registers [register_key [$inst getName]] $inst
    }
  }
  set new_cells [dict create]
  foreach cell $eco_cells {
    dict set new_cells [lindex $cell 0] 1
  }
  foreach register $eco_registers {
    dict set new_cells [[find_inst [lindex $register 0]] getName] 1
  }
  slack_summary before
  set kept_cells {}
  set before [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    if {![dict exists $new_cells $name] && ![string match eco_* $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
  set open_nets [dict create]
  foreach name $eco_nets {
    dict set open_nets $name 1
  }
  set kept_nets {}
  foreach net [$block getNets] {
    set open [expr {[dict exists $open_nets [$net getName]] && [$net getSigType] ne "CLOCK"}]
    if {!$open && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }

  repair_design_helper
  repair_timing_helper -setup -skip_pin_swap -skip_gate_cloning
  repair_timing_helper -hold

  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }

  set locked {}
  set added 0
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      continue
    }
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  slack_summary after
  set others [lmap name $resized {expr {[dict exists $new_cells $name] || [string match eco_* $name] ? [continue] : $name}}]
  note "repair on $parasitics parasitics: $added cells added, [llength $resized] resized, of them [llength $others] older cells: $others"

  # Worst paths into the changed and added registers
  set pins {}
  foreach endpoint $eco_endpoints {
    lappend pins [get_pins [[dict get $registers [lindex $endpoint 0]] getName]/D]
  }
  foreach register $eco_registers {
    lappend pins [get_pins [[find_inst [lindex $register 0]] getName]/D]
  }
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      with_output_to_variable paths {report_checks -path_delay $delay -corner $corner -to $pins -group_path_count 3 \
        -fields {slew cap fanout} -digits 1}
      puts $report_file "\n$corner $delay, paths into the patched registers\n$paths"
    }
  }
}

# Incremental routing of the touched nets
#
# Each net has its wire taken off and one pin connected again inside the incremental session,
# because the global router only reroutes nets that were edited within the session, and these
# were edited in earlier ones.
proc route_touched {eco_nets report} {
  global block
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set rerouted 0
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    touch $net
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${report}_congestion.rpt
  note "global route: $rerouted nets rerouted"

  set arguments [list -output_drc $::env(REPORTS_DIR)/${report}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

switch -- $step {
  netlist {
    # Logic patch
    source $::env(ECO_PATCH)

    set registers [dict create]
    foreach inst [$block getInsts] {
      if {[is_flop $inst]} {
        dict set registers [register_key [$inst getName]] $inst
      }
    }

    # A port's signal is taken after the input buffer that the flow put on it. A port that the
    # released netlist did not read has none, and gets one of the same kind.
    proc source_net {kind name pin} {
      switch -- $kind {
        port {
          set net [[$::block findBTerm $name] getNet]
          set loads [$net getITerms]
          if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
          } elseif {[llength $loads] == 0} {
            regsub -all {[^A-Za-z0-9]+} $name _ label
            set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] eco_input_[string trimright $label _]]
            [$buffer findITerm A] connect $net
            touch $net
            set net [odb::dbNet_create $::block eco_net_[string trimright $label _]]
            [$buffer findITerm Y] connect $net
            lappend ::added_cells [$buffer getName]
          }
        }
        register {
          set net [[[dict get $::registers $name] findITerm $pin] getNet]
        }
        instance {
          set net [[[find_inst $name] findITerm $pin] getNet]
        }
      }
      if {$net eq "NULL"} {
        error "eco: no net on $kind $name $pin"
      }
      return $net
    }

    set nets [dict create]
    set added_cells {}
    foreach source $eco_sources {
      lassign $source net_name kind name pin
      set net [source_net $kind $name $pin]
      dict set nets $net_name $net
      touch $net
    }

    proc patch_net {name} {
      if {![dict exists $::nets $name]} {
        if {[$::block findNet $name] ne "NULL"} {
          error "eco: net $name is already in the database"
        }
        set net [odb::dbNet_create $::block $name]
        dict set ::nets $name $net
        touch $net
      }
      dict get $::nets $name
    }

    foreach cell $eco_cells {
      lassign $cell name master pins
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [patch_net $net_name]
      }
      lappend added_cells $name
    }

    # New registers get their clock and scan pins once they are placed.
    set added_registers {}
    foreach register $eco_registers {
      lassign $register name master scan data output clock
      set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
      [$inst findITerm D] connect [patch_net $data]
      [$inst findITerm QN] connect [patch_net $output]
      lappend added_registers [$inst getName]
    }

    # Changed registers take their data from the patch.
    set old_nets {}
    foreach endpoint $eco_endpoints {
      lassign $endpoint name pin net_name
      set iterm [[dict get $registers $name] findITerm $pin]
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [patch_net $net_name]
    }

    # Dead logic behind the old data pins
    # Only cells whose every output lost its last load are removed, walking back from those
    # pins, so that the clock tree's dummy loads and other cells without loads stay.
    set removed {}
    set queue [lsort -unique $old_nets]
    while {[llength $queue] > 0} {
      set net [$block findNet [lindex $queue 0]]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [is_flop $inst] || [$inst isDoNotTouch] \
            || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set dead 1
        set inputs {}
        foreach pin [$inst getITerms] {
          if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
            continue
          }
          if {[$pin isOutputSignal] && [load_count [$pin getNet]] > 0} {
            set dead 0
          }
          if {[$pin isInputSignal]} {
            lappend inputs [[$pin getNet] getName]
          }
        }
        if {$dead} {
          lappend removed [list [$inst getName] [[$inst getMaster] getName]]
          odb::dbInst_destroy $inst
          lappend queue {*}$inputs
          lappend touched {*}$inputs
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }

    global_connect

    note "added cells [llength $added_cells], registers [llength $added_registers]: [lsort $added_registers]"
    note "changed registers [llength $eco_endpoints]"
    note "removed cells [llength $removed]"
    set list_file [open [file rootname $::env(ECO_OUTPUT)].removed w]
    foreach cell [lsort -index 0 $removed] {
      puts $list_file [join $cell " "]
    }
    close $list_file

    # Exceptions for the sign-off check of the frozen layout
    set toml [open [file dirname $::env(ECO_OUTPUT)]/eco_frozen.toml w]
    puts $toml "# Generated by flow/wallaroo/eco.tcl (netlist step): the flops that the functional ECO adds to"
    puts $toml "# the released layout and the cells that it removes from it"
    puts $toml "\[frozen\]"
    puts $toml "except = \["
    puts $toml "  # flops added on leaves of the clock trees"
    foreach name [lsort $added_registers] {
      puts $toml "  \"[plain_name $name]\","
    }
    puts $toml "  # cells left without loads once the changed registers took their data from the patch"
    foreach cell [lsort -index 0 $removed] {
      puts $toml "  \"[plain_name [lindex $cell 0]]\","
    }
    puts $toml "\]"
    close $toml
  }

  place {
    # Only the new cells move
    # Fillers and decaps come out first and go back after routing. Every other cell is LOCKED
    # for the legalization and PLACED again after it.
    remove_fillers
    set moving {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend moving $inst
      }
    }

    # Each new cell starts at the middle of the placed pins it connects to, over a few rounds,
    # since many connect only to other new cells. Nets of over 40 pins are left out.
    set start [dict create]
    for {set round 0} {$round < 8 && [dict size $start] < [llength $moving]} {incr round} {
      foreach inst $moving {
        if {[dict exists $start [$inst getName]]} {
          continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
            continue
          }
          foreach bterm [$net getBTerms] {
            lappend points [box_center [$bterm getBBox]]
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
              continue
            }
            if {[dict exists $start [$neighbour getName]]} {
              lappend points [dict get $start [$neighbour getName]]
            } elseif {[$neighbour isPlaced]} {
              lappend points [inst_center $neighbour]
            }
          }
        }
        if {[llength $points] > 0} {
          set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
          set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
          dict set start [$inst getName] [list $x $y]
        }
      }
    }
    if {[dict size $start] < [llength $moving]} {
      error "eco: [expr {[llength $moving] - [dict size $start]}] new cells connect to nothing placed"
    }

    # Then each moves to the weighted middle of its neighbours, old and new, for some rounds, so
    # that chains of new gates pull together between their fixed ends instead of each gate
    # standing at the first middle it found. A net's pins count 1 / (pins - 1) each.
    for {set round 0} {$round < 30} {incr round} {
      foreach inst $moving {
        set weight 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
          if {$pins < 2 || $pins > 40} {
            continue
          }
          set share [expr {1.0 / ($pins - 1)}]
          foreach bterm [$net getBTerms] {
            lassign [box_center [$bterm getBBox]] x y
            set sum_x [expr {$sum_x + $share * $x}]
            set sum_y [expr {$sum_y + $share * $y}]
            set weight [expr {$weight + $share}]
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
              continue
            }
            if {[dict exists $start [$neighbour getName]]} {
              lassign [dict get $start [$neighbour getName]] x y
            } else {
              lassign [inst_center $neighbour] x y
            }
            set sum_x [expr {$sum_x + $share * $x}]
            set sum_y [expr {$sum_y + $share * $y}]
            set weight [expr {$weight + $share}]
          }
        }
        if {$weight > 0} {
          dict set start [$inst getName] [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
        }
      }
    }

    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $moving {
      $inst setLocation {*}[dict get $start [$inst getName]]
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    improve_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set distance 0.0
    foreach inst $moving {
      lassign [dict get $start [$inst getName]] x y
      lassign [$inst getLocation] placed_x placed_y
      set distance [expr {max($distance, abs($placed_x - $x) + abs($placed_y - $y))}]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
    note [format "placed %d new cells, at most %.2f um from their start" [llength $moving] [expr {$distance / $dbu}]]
  }

  scan {
    source $::env(ECO_PATCH)

    # Clock source of a clock net: its port or the clock gate before it, through buffers and inverters
    set sources [dict create]
    proc clock_source {net} {
      set start [$net getName]
      if {[dict exists $::sources $start]} {
        return [dict get $::sources $start]
      }
      set source {}
      for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
          set source [list port [[lindex [$net getBTerms] 0] getName]]
          break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set source [list instance [plain_name [$inst getName]]]
          break
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
          break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
      dict set ::sources $start $source
      return $source
    }

    proc distance {first second} {
      lassign [inst_center $first] x1 y1
      lassign [inst_center $second] x2 y2
      expr {abs($x1 - $x2) + abs($y1 - $y2)}
    }

    # The load on a flop's output that takes the chain on: the next flop's scan input or the
    # scan output's buffer
    proc chain_link {flop} {
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) || \
            ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
          return $iterm
        }
      }
      return ""
    }

    set new_names [lmap register $eco_registers {string map {[ \\[ ] \\]} [lindex $register 0]}]
    set flops {}
    foreach inst [$block getInsts] {
      if {[is_flop $inst] && [$inst getName] ni $new_names && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend flops $inst
      }
    }

    foreach register $eco_registers {
      lassign $register name master scan data output clock
      set clock [lrange $clock 0 end]
      set inst [find_inst $name]

      # Clock from the nearest leaf of its own tree
      set nearest ""
      foreach flop $flops {
        if {[clock_source [[$flop findITerm CLK] getNet]] ne $clock} {
          continue
        }
        set gap [distance $inst $flop]
        if {$nearest eq "" || $gap < $nearest_gap} {
          set nearest $flop
          set nearest_gap $gap
        }
      }
      if {$nearest eq ""} {
        error "eco: no flop of $clock for $name"
      }
      set leaf [[$nearest findITerm CLK] getNet]
      [$inst findITerm CLK] connect $leaf
      touch $leaf
      note [format "%s clocked from %s, beside %s (%.2f um)" $name [$leaf getName] [$nearest getName] \
        [expr {double($nearest_gap) / $dbu}]]
      if {!$scan} {
        continue
      }

      # Into the chain after the nearest flop of the same leaf, or else of the same clock, whose
      # output feeds the chain straight. Its clock then reaches both flops along the same path,
      # and the shift needs no hold buffers.
      set previous ""
      foreach same_leaf {1 0} {
        foreach flop $flops {
          if {![string match SDFH* [[$flop getMaster] getName]] || [chain_link $flop] eq ""} {
            continue
          }
          set flop_leaf [[$flop findITerm CLK] getNet]
          if {($same_leaf && $flop_leaf ne $leaf) || [clock_source $flop_leaf] ne $clock} {
            continue
          }
          set gap [distance $inst $flop]
          if {$previous eq "" || $gap < $previous_gap} {
            set previous $flop
            set previous_gap $gap
          }
        }
        if {$previous ne ""} {
          break
        }
      }
      if {$previous eq ""} {
        error "eco: no chain of $clock for $name"
      }
      set link [chain_link $previous]
      set chain_net [[$previous findITerm QN] getNet]
      $link disconnect
      [$inst findITerm SI] connect $chain_net
      $link connect [[$inst findITerm QN] getNet]
      set enable [[$previous findITerm SE] getNet]
      [$inst findITerm SE] connect $enable
      foreach net [list $chain_net [[$inst findITerm QN] getNet] $enable] {
        touch $net
      }
      note [format "%s in the chain after %s (%.2f um), before %s" $name [$previous getName] \
        [expr {double($previous_gap) / $dbu}] [[$link getInst] getName]]
    }
  }

  repair {
    # As in the flow's last repair, timing comes from the placement's estimate.
    estimate_parasitics -placement
    repair_touched [earlier_nets eco_1] placement
  }

  route {
    route_touched [earlier_nets eco_1] eco_route
  }

  rc_repair {
    # The routed wires of the new logic came out longer than the placement's estimate, so its
    # paths are repaired once more on extracted parasitics, read for each corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(ECO_OUTPUT)]_input.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    repair_touched [earlier_nets eco_1] extracted
  }

  reroute {
    route_touched [earlier_nets eco_6] eco_reroute
  }

  fill {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
  }

  default {
    error "eco: no step $step"
  }
}

close $report_file
set channel [open [file rootname $::env(ECO_OUTPUT)].nets w]
puts $channel [lsort -unique $touched]
close $channel
write_db $::env(ECO_OUTPUT)
