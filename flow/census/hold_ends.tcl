# Hold ends of the repair buffers in the routed layout, at one corner with sign-off's parasitics

set stem $::env(CENSUS_OUT)

proc census_error {message} {
  puts "cts hold census: FAIL, $message"
  exit 1
}

if {[catch {

  # Libraries, sign-off's edited copies first where one exists
  foreach lib $::env(CENSUS_LIBS) {
    set path [file normalize $lib]
    set edited $::env(CENSUS_LIBERTY_COPIES)$path
    if {[file exists $edited]} {
      set path $edited
    }
    read_liberty $path
  }

  foreach lef $::env(CENSUS_LEFS) {
    read_lef $lef
  }
  read_def $::env(CENSUS_DEF)

  set spef $::env(CENSUS_SPEF)
  # The session's names divide the hierarchy with a slash, as the layout does.
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "/"} {
    error "$spef divides names with '$divider'"
  }
  read_spef $spef

  # Constraints as sign-off reads them, after the parasitics
  foreach {name value} [list SIGNOFF_CORNER $::env(CENSUS_CORNER) SIGNOFF_ROLE fast SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  source $::env(CENSUS_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  # Every repair buffer must be in the layout, with one input and one output
  set buffers {}
  set channel [open $::env(CENSUS_BUFFERS)]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend buffers [string trim $line]
    }
  }
  close $channel
  if {![llength $buffers]} {
    error "$::env(CENSUS_BUFFERS) lists no buffer"
  }
  set missing {}
  set out [open $stem.buffers.tsv w]
  puts $out "buffer\tinput\toutput\tends"
  set ends [dict create]
  foreach buffer $buffers {
    set cell [get_cells -quiet $buffer]
    if {$cell eq ""} {
      lappend missing $buffer
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      error "$buffer has [llength $inputs] inputs and [llength $outputs] outputs"
    }
    set reached {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      set name [get_full_name $end]
      lappend reached $name
      dict set ends $name [get_property $end is_port]
    }
    if {![llength $reached]} {
      error "$buffer reaches no timing end"
    }
    puts $out "$buffer\t[get_full_name $inputs]\t[get_full_name $outputs]\t[join [lsort -unique $reached] { }]"
  }
  close $out
  if {[llength $missing]} {
    error "[llength $missing] of [llength $buffers] repair buffers are not in the timing session, such as [lindex $missing 0]"
  }

  # Worst hold paths of each end, in seconds
  set pins {}
  set ports {}
  dict for {name is_port} $ends {
    if {$is_port} {
      lappend ports $name
    } else {
      lappend pins $name
    }
  }
  set targets [concat [get_pins $pins] [get_ports -quiet $ports]]
  set count [expr {[dict size $ends] * $::env(CENSUS_PATHS) + 1000}]
  report_checks -path_delay min -to $targets -group_path_count $count -endpoint_path_count $::env(CENSUS_PATHS) \
    -unique_paths_to_endpoint -format json > $stem.paths.json

  puts [format "cts hold census: %s session, %d buffers, %d ends" $::env(CENSUS_CORNER) [llength $buffers] [dict size $ends]]
} message]} {
  census_error $message
}
puts "cts hold census: session done"
