# Setup ends below a slack, at one mode and corner, on sign-off's layout and parasitics

proc ends_error {message} {
  puts "setup ends: FAIL, $message"
  exit 1
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

if {[catch {

  # libraries, sign-off's edited copies first where one exists
  foreach lib $::env(ENDS_LIBS) {
    set path [file normalize $lib]
    set edited $::env(ENDS_LIBERTY_COPIES)$path
    if {[file exists $edited]} {
      set path $edited
    }
    read_liberty $path
  }
  foreach lef $::env(ENDS_LEFS) {
    read_lef $lef
  }
  read_def $::env(ENDS_DEF)

  set spef $::env(ENDS_SPEF)
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "/"} {
    error "$spef divides names with '$divider'"
  }
  read_spef $spef

  # constraints as sign-off reads them, after the parasitics
  foreach {name value} [list SIGNOFF_CORNER $::env(ENDS_CORNER) SIGNOFF_ROLE $::env(ENDS_ROLE) SIGNOFF_MODE $::env(ENDS_MODE)] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  source $::env(ENDS_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  # one path to each end below the bound
  set bound $::env(ENDS_BELOW_PS)
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
  set out [open $::env(ENDS_OUT) w]
  puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock\tlogic_cells"
  foreach path $paths {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set cells 0
    foreach point [$path points] {
      set pin [$point pin]
      if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
        incr cells
      }
    }
    puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d" [expr {[$path slack] * 1e12}] $start $end \
      [clock_name [$path startpoint_clock]] [clock_name [$path endpoint_clock]] $cells]
  }
  close $out
  puts "setup ends: [llength $paths] ends below $::env(ENDS_BELOW_PS) ps in $::env(ENDS_MODE) at $::env(ENDS_CORNER)"

} message]} {
  ends_error $message
}
