# Packaged constraints read against the release netlist alone, in a timing session of their own
# Environment: CHECK_SDC, CHECK_LIBS, CHECK_NETLIST, CHECK_TOP, and for the slack CHECK_SPEF and
# CHECK_RESULT. CHECK_FLOW=1 reads a flow SDC, which sources the sign-off helper, in its place.

set sdc $::env(CHECK_SDC)
set name [file tail $sdc]
set flow [expr {[info exists ::env(CHECK_FLOW)] && $::env(CHECK_FLOW)}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

proc fail {message} {
  puts "release sdc: FAIL, $message"
  exit 1
}

# A chip team's tool has neither the helper nor its procedures.
if {!$flow} {
  set file [open $sdc]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    regsub {(^\s*#|;\s*#).*$} $line {} code
    if {[regexp {(^|[;\[\{])\s*source\s} $code]} {
      fail "$name line $number sources a file: [string trim $line]"
    }
    if {[regexp {(at_mean_arrival|mean_clock_arrival)} $code procedure]} {
      fail "$name line $number calls $procedure, which only the sign-off helper has"
    }
  }
  close $file
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Port budgets count from the tree, so the helper must see it with its parasitics.
if {$flow} {
  set ::clock_tree_built 1
  read_spef $spef
}

# Warnings go to the same report as the timing, so they are caught there.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
foreach line [split "$text\n$message" "\n"] {
  if {[string match "*not found*" $line]} {
    fail "$name names what $::env(CHECK_TOP) lacks: $line"
  }
}
if {$failed} {
  fail "$name could not be read: $message"
}

# A timer that sees no rising edge of the clock at a reference pin drops the port delays that
# count from it, without a warning.
set_propagated_clock [all_clocks]
set file [open $sdc]
set content [read $file]
close $file
set named {}
foreach {match clock pin} [lsort -unique -stride 3 [regexp -all -inline -- \
    {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $content]] {
  lappend named $clock $pin
  sta::redirect_string_begin
  report_arrival [get_pins $pin]
  set arrival [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:" $arrival]} {
    fail "$name counts port delays from $pin, which no rising edge of $clock reaches here"
  }
}

if {$spef eq ""} {
  puts "release sdc: PASS $name, every name found in [file tail $::env(CHECK_NETLIST)]"
  exit 0
}

read_spef $spef

# Worst slack of the paths from the input ports or to the output ports
proc worst {side direction ports} {
  set worst ""
  foreach end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    fail "$::name: no $side path $direction the ports"
  }
  return $worst
}

set result [open $::env(CHECK_RESULT) w]
foreach {key side direction ports} [list \
    setup_from_inputs max from [all_inputs -no_clocks] setup_to_outputs max to [all_outputs] \
    hold_from_inputs min from [all_inputs -no_clocks] hold_to_outputs min to [all_outputs]] {
  lassign [worst $side $direction $ports] slack start end
  puts $result [join [list $key [format %.2f $slack] $start $end] \t]
  puts [format "release sdc: %s %s %+.2f ps (%s to %s)" $name $key $slack $start $end]
}

# The flow's reference pins, as the helper chose them with this corner alone, and the
# packaged SDC's as written
if {$flow} {
  foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $chosen -> clock pin
    puts $result [join [list reference $clock $pin [format %.1f [mean_clock_arrival $clock]]] \t]
    puts "release sdc: $name reference $clock $pin"
  }
} else {
  foreach {clock pin} $named {
    puts $result [join [list named $clock $pin] \t]
    puts "release sdc: $name names $clock $pin"
  }
}
close $result
puts "release sdc: PASS $name with [file tail $spef]"
