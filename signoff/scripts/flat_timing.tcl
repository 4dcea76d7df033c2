# Setup and hold across both levels at once, for one mode and corner

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  set mode $::env(FLAT_MODE)
  set reports $::env(FLAT_REPORTS)
  file mkdir $reports

  # Reference of the port budgets
  # In the flat session the mean that the procedure measures counts the tiles' registers too.
  foreach clock {clk hclk} {
    set reference {}
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      lappend reference [lindex [split $key ,] 1]
    }
    puts [format "flat timing: %s mean arrival %.1f ps, budgets from %s" $clock \
      [mean_clock_arrival $clock] [join $reference {, }]]
  }

  # Worst slack and endpoints below zero, for each check
  set failed 0
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-6} {
      error "no $check paths were found"
    }
    set violations [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set worst [sta::time_sta_ui $worst]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 2 \
      > $reports/${mode}_$::env(FLAT_CORNER)_$check.rpt
    if {$worst < 0} {
      set failed 1
    }
    set worst_of($check) $worst
    lappend figures [format "%s %+.2f ps" $check $worst]
    puts [format "flat timing: %s %s %s worst %+.2f ps, total negative %.2f ps, %d endpoints below zero" \
      $mode $::env(FLAT_CORNER) $check $worst $total [llength $violations]]
  }

  # Own aims, reported but not judged
  if {[info exists ::env(FLAT_AIMS)]} {
    foreach aim $::env(FLAT_AIMS) {
      lassign [split $aim :] check corner margin
      if {$corner eq $::env(FLAT_CORNER)} {
        puts [format "flat timing: %s %s %s aim %+.1f ps %s, worst %+.2f ps" $mode $corner $check $margin \
          [expr {$worst_of($check) >= $margin ? "MET" : "MISSED"}] $worst_of($check)]
      }
    }
  }

  # Paths across a tile's edge, which neither level's own run sees whole
  set inputs [get_pins -of_objects $block_instances -filter "direction == input"]
  set outputs [get_pins -of_objects $block_instances -filter "direction == output"]
  foreach {direction pins} [list "into the tiles" $inputs "out of the tiles" $outputs] {
    set line "flat timing: $mode $::env(FLAT_CORNER) $direction"
    foreach {check side} {setup max hold min} {
      set path [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
      if {![llength $path]} {
        error "no $check path $direction"
      }
      append line [format " %s %+.2f ps (%s)" $check [get_property [lindex $path 0] slack] \
        [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
    puts $line
  }
} message]} {
  puts "flat timing: FAIL, could not run: $message"
  exit 1
}

if {$failed} {
  puts "flat timing: FAIL $mode $::env(FLAT_CORNER), [join $figures {, }]"
  exit 1
}
puts "flat timing: PASS $mode $::env(FLAT_CORNER), [join $figures {, }]"
