# Clock arrival at the tiles' port registers against the spine registers they talk to, at
# one corner, in ps
#
# The tile's port budgets of 350 ps in and 300 ps out are derived with 40 ps of skew between
# a spine register and the tile register at the other end of the wire (Wallaroo-ITU
# specification, section Floorplan, and the tile's SDC), so that is the bound on each such
# pair, either way.
# The margins of the paths themselves are in the flat timing. Arrival is taken midway
# between early and late, as the sign-off's budgets take it, since the derates are timed in
# the paths.

set skew_bound_ps 40.0
set input_ports {feed_valid feed_data* pull rst_n}
set output_ports {done ret_valid ret_data*}

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
  }

  proc arrival {pin} {
    global arrival_of
    set name [get_full_name $pin]
    if {![info exists arrival_of($name)]} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at $name"
      }
      set arrival_of($name) [expr {($early + $late) / 2}]
    }
    return $arrival_of($name)
  }

  # clock pins of the registers among the given timing start or end points
  proc register_clocks {pins} {
    global clock_pin
    set found {}
    foreach pin $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[info exists clock_pin($cell)]} {
        lappend found $clock_pin($cell)
      }
    }
    return [lsort -unique $found]
  }

  # Pairs across each tile port
  # The skew of a pair is the tile register's arrival less the spine register's.
  set worst_pair {0 {}}
  set failed 0
  foreach tile $block_instances {
    set tile_name [get_full_name $tile]
    set pairs 0
    set skews {}
    array unset tile_arrivals
    array unset top_arrivals
    foreach {direction patterns} [list in $input_ports out $output_ports] {
      foreach port $patterns {
        foreach pin [get_pins $tile_name/$port] {
          if {$direction eq "in"} {
            set top_side [register_clocks [get_fanin -to $pin -flat -startpoints_only]]
            set tile_side [register_clocks [get_fanout -from $pin -flat -endpoints_only]]
          } else {
            set tile_side [register_clocks [get_fanin -to $pin -flat -startpoints_only]]
            set top_side [register_clocks [get_fanout -from $pin -flat -endpoints_only]]
          }
          if {![llength $top_side] || ![llength $tile_side]} {
            error "[get_full_name $pin] has no register on one side"
          }
          foreach inner $tile_side {
            set tile_arrivals([get_full_name $inner]) [arrival $inner]
            foreach outer $top_side {
              set top_arrivals([get_full_name $outer]) [arrival $outer]
              set skew [expr {[arrival $inner] - [arrival $outer]}]
              lappend skews $skew
              incr pairs
              if {abs($skew) > abs([lindex $worst_pair 0])} {
                set worst_pair [list $skew "[get_full_name $outer] to [get_full_name $inner]"]
              }
            }
          }
        }
      }
    }
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    if {$low < -$skew_bound_ps || $high > $skew_bound_ps} {
      set failed 1
    }
    set inner_times [lmap {name time} [array get tile_arrivals] {set time}]
    set outer_times [lmap {name time} [array get top_arrivals] {set time}]
    puts [format "level clocks: %s %s skew %+.1f to %+.1f ps over %d pairs, arrival at its %d port registers %.1f to %.1f ps, at the %d spine registers %.1f to %.1f ps" \
      $::env(FLAT_CORNER) $tile_name $low $high $pairs \
      [llength $inner_times] [tcl::mathfunc::min {*}$inner_times] [tcl::mathfunc::max {*}$inner_times] \
      [llength $outer_times] [tcl::mathfunc::min {*}$outer_times] [tcl::mathfunc::max {*}$outer_times]]
  }

  # Insertion of every clk register, for the record
  set top_pins {}
  set tile_pins {}
  set tile_names [lmap tile $block_instances {get_full_name $tile}]
  foreach name [array names clock_pin] {
    if {[lindex [split $name /] 0] in $tile_names} {
      lappend tile_pins [arrival $clock_pin($name)]
    } elseif {"clk" in [lmap clock [get_property $clock_pin($name) clocks] {get_name $clock}]} {
      lappend top_pins [arrival $clock_pin($name)]
    }
  }
  foreach {label values} [list "top's clk registers" $top_pins "tiles' registers" $tile_pins] {
    puts [format "level clocks: %s insertion of the %s %.1f to %.1f ps, mean %.1f ps over %d" $::env(FLAT_CORNER) $label \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
} message]} {
  puts "level clocks: FAIL, could not run: $message"
  exit 1
}

set summary [format "%s, largest skew %+.1f ps (%s), bound %.0f ps" $::env(FLAT_CORNER) {*}$worst_pair $skew_bound_ps]
if {$failed} {
  puts "level clocks: FAIL $summary"
  exit 1
}
puts "level clocks: PASS $summary"
