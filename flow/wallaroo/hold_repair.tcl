# Hold repair of the routed top on extracted parasitics
#
# The last repair before routing runs on the placement's estimate, which put the clock
# arrivals of some gated subtrees tens of ps away from extraction at FF. Hold is repaired
# here once more on the routed wires: only buffers are added, every other cell stays where
# it is, and only the nets that the repair touched are routed again. Both corners are
# loaded so that no buffer may take setup at SS below ROUTED_SETUP_MARGIN. The port delays
# then count from the pin nearest the slow corner's mean, which lies early at FF, so the
# session would pad port inputs for more hold than sign-off asks, as far as setup allows,
# but the repair adds buffers only at ends below the margin (run r25).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]


set report_file [open [file rootname $::env(HOLD_OUTPUT)].rpt w]
proc note {line} {
  puts "hold repair: $line"
  puts $::report_file $line
}

proc slack_summary {label} {
  foreach corner $::env(CORNERS) {
    note [format "%-7s %-5s setup %7.1f ps  hold %7.1f ps (tns %8.1f)" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# New and resized cells are legalized with the others locked, their nets routed again, and
# the layout filled and extracted.
proc route_changes {before} {
  global block spef
  set touched {}
  set added 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [expr {![dict exists $before $name]}]
    if {$new || [dict get $before $name] ne [[$inst getMaster] getName]} {
      if {$new} {
        incr added
      } else {
        incr resized
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  note "repair: $added buffers added, $resized cells resized"

  # Routes of the touched nets
  # The global router reroutes only nets edited inside its incremental session, so each has
  # its wire taken off and one pin connected again there.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set rerouted 0
  foreach net [lsort -unique $touched] {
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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/hold_repair_congestion.rpt
  note "global route: $rerouted nets rerouted"

  set arguments [list -output_drc $::env(REPORTS_DIR)/hold_repair_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    error "hold repair: the design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}


# Extracted parasitics, then the constraints
# The SDC comes after the parasitics, since its port delays take the register nearest the
# mean arrival as it stands when the SDC is read, as in sign-off's sessions.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(WALLAROO_FLOW_DIR)/signoff_cuts.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(HOLD_OUTPUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(WALLAROO_SDC)
set_propagated_clock [all_clocks]
slack_summary before

# Repair
# Fillers come out first to make room. Cells that were there before are locked while the new
# buffers are legalized.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Setup first, on the routed wires: the long scan_en nets to the tiles' pins came out of
# placement as chains of small inverters and kept only +15.8 ps at SS in sign-off (run r29),
# which the estimate from placement did not see. Cells are sized and buffers added, none
# removed or moved (ROUTED_SETUP_REPAIR_OPTIONS, tools/tools.mk), so every net that changes
# is one of a new or resized cell's.
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_TARGET) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  {*}$::env(ROUTED_SETUP_REPAIR_OPTIONS)
slack_summary setup

# ROUTED_HOLD_REPAIR_OPTIONS holds the tool's own options (tools/tools.mk): the repair buffers
# only ends below the margin, and keeps nothing in hand at those that meet it.
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  {*}$::env(ROUTED_HOLD_REPAIR_OPTIONS)

route_changes $before
slack_summary after

# Slew once more on the final routes: rerouting moved some nets of untouched cells, and a few
# small drivers on them came out up to 36 ps over the slew limit at SS (run r38).
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 5 -cap_margin 5
route_changes $before
slack_summary slew

close $report_file
write_db $::env(HOLD_OUTPUT)
