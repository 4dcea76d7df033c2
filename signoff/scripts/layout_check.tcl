# Constraints, macros, placement and supply of a placed block, in one mode

set failures {}

proc fail {what lines} {
  global failures
  foreach line [split [string trim $lines] "\n"] {
    puts "layout check: $what: $line"
  }
  lappend failures $what
}

read_db $::env(LAYOUT_DB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# Constraints
# Every message from reading the SDC counts as a fault, since a constraint that warns was not
# applied as written (a port name that matches nothing, for example).
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(LAYOUT_SDC)} read_error]
set messages [string trim [utl::redirectStringEnd]]
if {$read_failed} {
  fail sdc "read_sdc stopped: $read_error"
}
if {$messages ne ""} {
  fail sdc $messages
}

# Unconstrained endpoints, unclocked registers and the other gaps of check_setup
# check_setup prints nothing when it finds nothing.
utl::redirectStringBegin
check_setup -verbose
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
  fail setup $messages
}

# Macros and pads
# They are fixed (FIXED, FIRM or LOCKED) inside the core before placement, and legalization
# below leaves them where they are.
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail macro "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$master isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    fail macro "[$inst getName] lies outside the core"
  }
}
puts "layout check: $macros macros and pads"

# Supply pins on their nets as stored
# A cell that a script makes after the grid is built has no supply until global_connect runs
# again, so the stored rules are applied once more and must change nothing.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  set shown [lrange $unconnected 0 19]
  fail supply "[llength $unconnected] supply pins off their net, among them: [join $shown {, }]"
}

set supply_nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
set before [lmap net $supply_nets {llength [$net getITerms]}]
global_connect
set after [lmap net $supply_nets {llength [$net getITerms]}]
if {$before ne $after} {
  fail supply "global_connect changed the pins on [lmap net $supply_nets {$net getName}] from $before to $after"
}

# Legal placement and the grid
# Global placement leaves cells off their sites, so they are legalized here in memory and the
# database is not written back.
if {[catch {detailed_placement} message]} {
  fail placement "detailed_placement stopped: $message"
} elseif {[catch {check_placement -verbose} message]} {
  fail placement "check_placement: $message"
}

foreach name {VDD VSS} {
  if {[$block findNet $name] eq "NULL"} {
    fail grid "no net $name"
  } elseif {[catch {check_power_grid -net $name} message]} {
    fail grid "check_power_grid -net $name: $message"
  }
}

if {[llength $failures]} {
  puts "layout check: FAIL ([join [lsort -unique $failures] {, }]) on $::env(LAYOUT_SDC)"
  exit 1
}
puts "layout check: PASS on $::env(LAYOUT_SDC)"
