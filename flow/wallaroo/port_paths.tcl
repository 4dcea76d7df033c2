# Setup or hold slack of every register fed from the named input ports, with the hold buffers
# on its worst path, at one corner of the routed top
#
# Written for the choice of padded hold buffers that a metal-only revision may bypass: each
# line gives the endpoint, its slack and the hold buffers (cells the hold repair named hold*)
# between the port and the register, with the number of loads on each buffer's output.

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set delay_type $::env(PATHS_DELAY)
set corner $::env(PATHS_CORNER)
set ports [get_ports $::env(PATHS_PORTS)]
# Register inputs reached from the ports through the logic, found in the database
set block [ord::get_db_block]
set nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [lsearch -exact [lmap pattern $::env(PATHS_PORTS) {string match $pattern $name}] 1] >= 0} {
    lappend nets [$bterm getNet]
  }
}
set seen [dict create]
set pins {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend nets [$other getNet]
      }
    }
  }
}

set out [open $::env(PATHS_OUTPUT) w]
puts $out "endpoint,slack_ps,hold_buffers"
set written 0
foreach pin $pins {
  set ends [find_timing_paths -path_delay $delay_type -through $ports -to $pin -group_path_count 1]
  if {[llength $ends] == 0} {
    continue
  }
  set end [lindex $ends 0]
  set buffers {}
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $point_pin]
    set name [get_full_name $inst]
    if {[string match hold* $name]} {
      set loads [llength [get_pins -of_objects [get_nets -of_objects $point_pin] -filter "direction == input"]]
      lappend buffers "$name:[get_property $inst ref_name]:$loads"
    }
  }
  puts $out [format "%s,%.2f,%s" [get_full_name $pin] [expr {[get_property $end slack]}] [join $buffers " "]]
  incr written
}
close $out
if {$written == 0} {
  error "port paths: no path from $::env(PATHS_PORTS) found"
}
puts "port paths: $corner $delay_type, $written endpoints written to $::env(PATHS_OUTPUT)"
