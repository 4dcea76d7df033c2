# Clock arrivals and hold endpoints of the top at one corner, with the tile by its Liberty view

set corner $::env(CENSUS_CORNER)
set stem $::env(CENSUS_OUT)
set margin_ps $::env(CENSUS_HOLD_MARGIN)

proc census_error {message} {
  puts "hold census: FAIL, $message"
  exit 1
}

if {[catch {

  # Libraries, the sign-off run's edited copies first where one exists
  foreach lib [concat $::env(CENSUS_LIBS) $::env(CENSUS_TILE_LIB)] {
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
  read_spef $::env(CENSUS_SPEF)

  # Constraints after the parasitics, as in sign-off's sessions
  set ::clock_tree_built 1
  read_sdc $::env(CENSUS_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $::env(CENSUS_SPEF)

  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "the constraints chose [llength $chosen] reference pins for clk"
  }
  set reference [string range [lindex $chosen 0] 4 end]
  set mean [mean_clock_arrival clk]

  # Clock path of a pin, from the pin up to the clk port
  # Each stage is {driver pin, cell}. A clock gate is passed through its CLK pin.
  proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      error "[get_full_name $pin] is on no net"
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
      return $drivers
    }
    set ports [get_ports -of_objects $net -filter "direction == input"]
    if {[llength $drivers] == 0 && [llength $ports] == 1} {
      return $ports
    }
    error "net [get_full_name $net] has [llength $drivers] drivers and [llength $ports] input ports"
  }

  proc stages_above {pin} {
    global stages_cache
    set driver [driver_of $pin]
    set name [get_full_name $driver]
    if {[info exists stages_cache($name)]} {
      return $stages_cache($name)
    }
    if {[get_property $driver direction] eq "input" && [llength [get_ports -quiet $name]]} {
      set stages [list [list $name port]]
    } else {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        set inputs [get_pins [get_full_name $cell]/CLK]
      } else {
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
      }
      if {[llength $inputs] != 1} {
        error "clock stage [get_full_name $cell] ($master) has [llength $inputs] clock inputs"
      }
      set stages [concat [stages_above $inputs] [list [list $name $master [get_full_name $inputs]]]]
    }
    set stages_cache($name) $stages
    return $stages
  }

  proc times {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
  }

  # Every register of clk
  set out [open $stem.clocks.tsv w]
  puts $out "pin\tearly_ps\tlate_ps\tgate\tbuffers"
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    # Clock gates and macros are no sinks of the tree, as in the constraints' mean.
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
      continue
    }
    set stages [stages_above $pin]
    set gate -
    foreach stage $stages {
      if {[string match ICG* [lindex $stage 1]]} {
        set gate [file dirname [lindex $stage 0]]
      }
    }
    set buffers [llength [lsearch -all -not -regexp [lmap stage $stages {lindex $stage 1}] {^(port|ICG.*)$}]]
    lassign [times $pin] early late
    puts $out [format "%s\t%.2f\t%.2f\t%s\t%d" [get_full_name $pin] $early $late $gate $buffers]
    incr count
  }
  close $out
  if {$count == 0} {
    error "no register of clk"
  }

  # Clock paths of the reference pin, the key gates and their registers
  proc write_path {channel label pin} {
    puts $channel "path\t$label\t[get_full_name $pin]"
    set stages [stages_above $pin]
    if {[get_property $pin direction] ne "output"} {
      lappend stages [list [get_full_name $pin] sink]
    }
    foreach stage $stages {
      lassign $stage name master input
      # The port's own arrival is the clock's edge, and OpenSTA gives ports no such property.
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        lassign {0.00 0.00} early late
        set net [get_nets $name]
      } else {
        lassign [times $object] early late
        set net [get_nets -of_objects $object]
      }
      # arrival at the stage's own clock input, to part wire from cell
      if {$input eq ""} {
        lassign [list $early $late] input_early input_late
      } else {
        lassign [times [get_pins $input]] input_early input_late
      }
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      puts $channel [format "stage\t%s\t%s\t%.2f\t%.2f\t%d\t%.2f\t%.2f" $name $master $early $late $fanout $input_early $input_late]
    }
  }

  set out [open $stem.paths.tsv w]
  puts $out "reference\t$reference"
  puts $out [format "mean\t%.2f" $mean]
  write_path $out reference [get_pins $reference]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {[regexp {^u_ingress\.g_entry\[\d+\]\.u_key_gate} $name]} {
      write_path $out gate_in [get_pins $name/CLK]
      write_path $out gate_out [get_pins $name/GCLK]
    }
  }
  # The latest register of each group named in CENSUS_TRACE (patterns of instance names)
  # The patterns are split on spaces, since a Tcl list would eat their backslashes.
  set patterns [regexp -all -inline {\S+} $::env(CENSUS_TRACE)]
  set latest {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach pattern $patterns {
      if {[regexp "^$pattern" $cell]} {
        set late [lindex [times $pin] 1]
        if {![dict exists $latest $pattern] || $late > [lindex [dict get $latest $pattern] 0]} {
          dict set latest $pattern [list $late $pin]
        }
      }
    }
  }
  foreach pattern $patterns {
    if {![dict exists $latest $pattern]} {
      error "no register matches $pattern"
    }
    write_path $out register [lindex [dict get $latest $pattern] 1]
  }
  close $out

  # Registers fed by the key ports, for the record
  set out [open $stem.key_fanout.tsv w]
  set key_ports [get_ports {key_valid key_addr[*] key_data[*]}]
  foreach pin [get_fanout -from $key_ports -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      puts $out "[get_full_name $pin]\tport"
    } else {
      puts $out "[get_full_name $pin]\t[get_property [get_cells -of_objects $pin] ref_name]"
    }
  }
  close $out

  puts "hold census: $corner clock paths written"

  # Slack at every register data pin
  set out [open $stem.slacks.tsv w]
  puts $out "pin\thold_ps\tsetup_ps"
  foreach pin [all_registers -edge_triggered -data_pins] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      continue
    }
    puts $out [format "%s\t%.2f\t%.2f" [get_full_name $pin] $hold $setup]
  }
  close $out

  # Hold endpoints within the margin, worst path each
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin_ps \
    -format end > $stem.hold_ends.rpt
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin_ps \
    -digits 2 > $stem.hold.rpt

  puts [format "hold census: %s reference pin %s, mean arrival %.2f ps over the clk registers, %d registers" \
    $corner $reference $mean $count]
  puts [format "hold census: %s worst hold %.2f ps, worst setup %.2f ps" $corner [worst_slack -min] [worst_slack -max]]
} message]} {
  census_error $message
}
puts "hold census: $corner session done"
