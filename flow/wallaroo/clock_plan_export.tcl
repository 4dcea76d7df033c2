# Netlist and parasitics of a top database for the flat sessions of the clock plan
#
# Before routing, the clock nets are estimated from global routes, made from the stage's
# constraints as the flow's global route step makes them, with the extraction rules and
# sign-off's cut resistances. Every other net keeps the placement's estimate. A routed database
# is extracted with the flow's rules and the same cut resistances.
# The files go where the flat sessions look for a sign-off run's: PLAN_RUN/layout/final.v and
# PLAN_RUN/parasitics/CORNER.spef, which plan_spef.py writes from this script's files.
#
# Release 1.4's plan estimated the placement with the clock wires on M5 and read 15.7 ps of
# skew between the levels at SS, where sign-off read 32.1 ps. The tree is the same from the
# clock tree step to the final layout, but the router took the east half's trunk into the
# center round by the north edge, and the branches behind it came up to 23 ps later than the
# placement's Steiner trees had them. The global routes already carry that detour. Their
# estimate of the data nets, though, has 25 to 35% more capacitance than extraction on the
# spine's long inverter chains, which the placement's estimate times closer (run r37).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(PLAN_DB)
set block [ord::get_db_block]
set run $::env(PLAN_RUN)
file mkdir $run/layout $run/parasitics

# The estimate's SPEF leaves out some nets with loads (tie nets of the spares, a few nets
# whose loads share a cell), which the flat sessions refuse as unannotated. They are added
# with their pins and no wire, and counted.
proc spef_name {name} {
  set plain [string map {\\ {}} $name]
  return [regsub -all {([^A-Za-z0-9_/])} $plain {\\\1}]
}

proc add_missing_nets {spef block} {
  set names [dict create]
  set annotated [dict create]
  set file [open $spef r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names "*$index" $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set annotated $name 1
    }
  }
  close $file

  set file [open $spef a]
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [spef_name [$net getName]]
    if {[dict exists $annotated $name]} {
      continue
    }
    set drivers {}
    set loads {}
    set connections {}
    foreach iterm [$net getITerms] {
      set pin "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend drivers $pin
        lappend connections "*I $pin O"
      } else {
        lappend loads $pin
        lappend connections "*I $pin I"
      }
    }
    foreach bterm [$net getBTerms] {
      set pin [spef_name [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $pin
        lappend connections "*P $pin I"
      } else {
        lappend loads $pin
        lappend connections "*P $pin O"
      }
    }
    if {![llength $drivers] || ![llength $loads]} {
      continue
    }
    set resistors {}
    foreach load $loads {
      lappend resistors "[expr {[llength $resistors] + 1}] [lindex $drivers 0] $load 0.001"
    }
    puts $file "\n*D_NET $name 0\n*CONN\n[join $connections \n]\n*RES\n[join $resistors \n]\n*END"
    incr added
  }
  close $file
  puts "clock plan: $added nets with loads were missing from the estimate and were added without wire"
}

# Nets of the clock network that have loads: the tree's, and those behind its gates and
# buffers, up to the registers' and the blocks' clock pins
proc clock_nets {block} {
  set found [dict create]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [expr {![$iterm isOutputSignal]}]
    }
    if {$loads} {
      dict set found [$net getName] 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# The estimate writes one file for each corner, all alike but for their names. The first is
# kept under the given name.
proc keep_one {stem} {
  set files [lsort [glob -nocomplain ${stem}_*.spef]]
  if {![llength $files]} {
    error "clock plan: the estimate wrote no SPEF for $stem"
  }
  file rename -force [lindex $files 0] $stem.spef
  file delete {*}[lrange $files 1 end]
  return $stem.spef
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(WALLAROO_FLOW_DIR)/signoff_cuts.tcl
set routed [design_is_routed]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $run/parasitics/extracted.spef
} else {
  estimate_parasitics -placement -spef_file $run/parasitics/placement.spef
  add_missing_nets [keep_one $run/parasitics/placement] $block

  # The global router is timing driven, so it reads the stage's own constraints to route as
  # the flow's step does.
  set ::clock_tree_built 1
  read_sdc $::env(PLAN_SDC)
  set_propagated_clock [all_clocks]
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  source $::env(PLAN_RULES_TCL)
  estimate_parasitics -global_routing -spef_file $run/parasitics/routes.spef
  keep_one $run/parasitics/routes

  set nets [clock_nets $block]
  set file [open $run/parasitics/clock_nets.txt w]
  puts $file [join $nets \n]
  close $file
  puts "clock plan: [llength $nets] nets in the clock network"
}
write_verilog $run/layout/final.v
puts "clock plan: exported [file tail $::env(PLAN_DB)] ([expr {$routed ? {extracted} : {placement and global routes}}]) to $run"
