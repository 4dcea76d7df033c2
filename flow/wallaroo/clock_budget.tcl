# Clock delay that spare buffers can add in front of each tile, on the routed top, at one corner
#
# The arrival at each tile's clock pin is read on the extracted parasitics of the routed top.
# The gain of a chain of spares in front of the pin is then the difference of two estimates
# from placement, with and without the chain, so that the estimate's error on the untouched
# part of the tree cancels. Every candidate is wired in memory only and taken off again.

foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set corner $::env(BUDGET_CORNER)

proc say {line} {
  puts "clock budget: $::corner $line"
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock budget: no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "clock budget: no instance $name"
  }
  return $inst
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" && [$iterm isInputSignal]} {
      return $iterm
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock budget: [$inst getName] has no $direction pin"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

# Tiles and the extracted arrival at their clock pins
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  error "clock budget: [llength $tiles] tiles found"
}
foreach tile $tiles {
  set extracted($tile) [arrival $tile/clk]
  set iterm [[find_inst $tile] findITerm clk]
  set clock_net($tile) [$iterm getNet]
  say [format "%s clock pin at %.1f ps extracted, net %s with %d pins" $tile $extracted($tile) \
    [$clock_net($tile) getName] [llength [$clock_net($tile) getITerms]]]
}
say [format "top's mean clock arrival %.1f ps" [mean_clock_arrival clk]]

# Margins across each tile's edge, which move with its clock
proc worst {min_max args} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format "%+.1f" [get_property [lindex $ends 0] slack]]
}
foreach tile $tiles {
  set inputs [get_pins -of_objects [get_cells $tile] -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects [get_cells $tile] -filter "direction == output"]
  say [format "%s into the tile setup %s hold %s ps, out of it setup %s hold %s ps" $tile \
    [worst max -to $inputs] [worst min -to $inputs] [worst max -through $outputs] [worst min -through $outputs]]
}

# Estimates from placement with and without the chains
# Clock wires are estimated on M5, as the clock tree was built.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach tile $tiles {
  set estimated($tile) [arrival $tile/clk]
  say [format "%s clock pin at %.1f ps estimated from placement, %+.1f ps from extraction" $tile \
    $estimated($tile) [expr {$estimated($tile) - $extracted($tile)}]]
}

# Each option lists chains of spares, each with the tiles that its last spare drives. The
# first spare takes the tiles' clock net at its input, or the net named after "from".
set options $::env(BUDGET_OPTIONS)
foreach {option chains} $options {
  set edits {}
  set option_tiles {}
  foreach {chain_tiles spares} $chains {
    set net $clock_net([lindex $chain_tiles 0])
    if {[lindex $spares 0] eq "from"} {
      set net [$block findNet [lindex $spares 1]]
      if {$net eq "NULL"} {
        error "clock budget: no net [lindex $spares 1]"
      }
      set spares [lrange $spares 2 end]
    }
    set where [centre [[find_inst [lindex $chain_tiles 0]] findITerm clk]]
    set path {}
    foreach spare_name $spares {
      set spare [find_inst $spare_name]
      set input [pin_of $spare in]
      set output [pin_of $spare out]
      if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        error "clock budget: $spare_name is not free"
      }
      lappend edits [list $input [$input getNet]]
      $spare setDoNotTouch 0
      foreach held [list $net [$input getNet]] {
        if {$held ne "NULL"} {
          $held setDoNotTouch 0
        }
      }
      $input disconnect
      $input connect $net
      set net [odb::dbNet_create $block "clock_budget_$spare_name"]
      $output connect $net
      lappend path [format "%s %s %.1f um" $spare_name [[$spare getMaster] getName] [distance_um [centre $input] $where]]
    }
    foreach tile $chain_tiles {
      set tile_pin [[find_inst $tile] findITerm clk]
      lappend edits [list $tile_pin $clock_net($tile)]
      $tile_pin disconnect
      $tile_pin connect $net
      set chain_of($tile) [join $path ", "]
      lappend option_tiles $tile
    }
  }

  estimate_parasitics -placement
  set gains {}
  foreach tile $tiles {
    set gain [expr {[arrival $tile/clk] - $estimated($tile)}]
    lappend gains $gain
    if {[info exists chain_of($tile)]} {
      set chain $chain_of($tile)
    } else {
      set chain "no spare"
    }
    say [format "%s %s gain %+.1f ps, predicted arrival %.1f ps (%s)" $option $tile $gain \
      [expr {$extracted($tile) + $gain}] $chain]
  }
  array unset chain_of
  say [format "%s mean gain over the %d tiles %+.1f ps" $option [llength $gains] \
    [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]]

  # Undo in reverse order, and drop the nets made for the option
  foreach edit [lreverse $edits] {
    lassign $edit iterm net
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  foreach net [$block getNets] {
    if {[string match clock_budget_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}
say "done"
