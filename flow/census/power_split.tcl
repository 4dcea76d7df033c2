# Power of the registers' clock pins, the clock gates' enables and the long nets, on the
# workload's activity from sign-off's power run
#
# Environment: CENSUS_LIBS, CENSUS_DB, CENSUS_SPEF, CENSUS_SDC, CENSUS_ACTIVITY, CENSUS_OUT,
# CENSUS_NET_UM (shortest net listed)

foreach lib $::env(CENSUS_LIBS) { read_liberty $lib }
read_db $::env(CENSUS_DB)

# port delays count from the tree's mean arrival, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)

# The activity file sets one entry per pin or port, {transitions per second, duty}, with the
# unescaped hierarchical name and a dot before the pin. Only those lines are read: the rest of
# the file applies them through the power run's own commands.
namespace eval ::so {}
set file [open $::env(CENSUS_ACTIVITY)]
set entries 0
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
    incr entries
  }
}
close $file
if {$entries == 0} { error "power split: no activity entries in $::env(CENSUS_ACTIVITY)" }
puts "power split: $entries activity entries"
set_cmd_units -time ns

proc activity_key {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set slash [string last / $name]
  return "[string range $name 0 [expr {$slash - 1}]].[string range $name [expr {$slash + 1}] end]"
}

proc annotate {pin {zero 0}} {
  set key [activity_key $pin]
  if {![info exists ::so::activity($key)]} {
    error "power split: no activity for $key"
  }
  lassign $::so::activity($key) density duty
  if {$zero} { set density 0.0 }
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

proc clock_source {pin} {
  # walk back through the tree's buffers and inverters to a clock gate or a port
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "-" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return "port" }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} { return [string map {\\ {}} [get_full_name $inst]] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} { return "logic:[string map {\\ {}} [get_full_name $inst]]" }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return "-"
}

set scene [sta::cmd_scene]
set registers {}
set gates {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} { lappend registers $inst }
  if {[string match ICG* $cell]} { lappend gates $inst }
}
puts "power split: [llength $registers] registers, [llength $gates] clock gates"

# Registers, annotated as in the power run, then with every pin but the clock held still
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] { annotate $pin }
}
set full {}
foreach inst $registers { lappend full [sta::instance_power $inst $scene] }

set out [open $::env(CENSUS_OUT)/registers.tsv w]
puts $out "instance\tcell\tclock_source\tinternal_w\tleakage_w\tclock_internal_w\tq_density_per_ns\tclock_density_per_ns"
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} { annotate $pin 1 }
    if {[get_property $pin direction] eq "output"} { annotate $pin 1 }
  }
}
foreach inst $registers power $full {
  set clock_only [sta::instance_power $inst $scene]
  set q_density 0.0
  set clock_density 0.0
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst] {
    lassign $::so::activity([activity_key $pin]) density duty
    if {[get_property $pin is_clock]} {
      set clock_density [expr {$density * 1e-9}]
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "output"} {
      set q_density [expr {max($q_density, $density * 1e-9)}]
    }
  }
  if {$clock_pin eq ""} { error "power split: no clock pin on [get_full_name $inst]" }
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [clock_source $clock_pin] \
    [lindex $power 0] [lindex $power 2] [lindex $clock_only 0] $q_density $clock_density] \t]
}
close $out

# Clock gates: the enable's activity and the registers behind each
set out [open $::env(CENSUS_OUT)/gates.tsv w]
puts $out "instance\tcell\tenable_duty\tenable_density_per_ns\tgated_clock_density_per_ns"
foreach inst $gates {
  set row [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]]
  foreach name {ENA GCLK} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == $name"]
    set key [activity_key $pin]
    if {![info exists ::so::activity($key)]} { error "power split: no activity for $key" }
    lassign $::so::activity($key) density duty
    if {$name eq "ENA"} { lappend row $duty [expr {$density * 1e-9}] } else { lappend row [expr {$density * 1e-9}] }
  }
  puts $out [join $row \t]
}
close $out

# Routed length of every signal net from the shortest listed up, with its driver
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(CENSUS_OUT)/nets.tsv w]
puts $out "net\tlength_um\tdriver\tdriver_cell\tloads\tmodules"
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set length [expr {double([$wire getLength]) / $micron}]
  if {$length < $::env(CENSUS_NET_UM)} continue
  set driver "port"
  set driver_cell "-"
  set modules {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $name
      set driver_cell [[[$iterm getInst] getMaster] getName]
    }
    set dot [string first . $name]
    if {$dot > 0} { set module [string range $name 0 [expr {$dot - 1}]] } else { set module $name }
    if {[string match u_* $module] && [lsearch -exact $modules $module] < 0} { lappend modules $module }
  }
  if {$modules eq ""} { set modules "-" }
  puts $out [join [list [string map {\\ {}} [$net getName]] [format %.2f $length] $driver $driver_cell \
    [expr {[llength [$net getITerms]] - 1}] [join $modules ,]] \t]
}
close $out
puts "power split: done"
