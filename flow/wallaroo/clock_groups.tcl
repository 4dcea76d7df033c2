# Clock arrival of the ingress registers and of the registers behind the feeder's stage gates,
# against the mean of the top's clk registers, at one corner, in ps
#
# Arrival is taken midway between early and late, as the port budgets take it. The top is
# timed alone, with the tile by its Liberty view of the corner. Aims of release 1.3: the
# ingress registers within GROUP_INGRESS_AIM of the mean, the stage gates within
# GROUP_GATE_AIM of each other.

foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GROUP_NETLIST)
link_design wallaroo
read_spef $::env(GROUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]
set corner $::env(GROUP_CORNER)

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {[catch {
  # Registers of clk, by group
  set all {}
  set ingress {}
  set stage_times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {tile fakeram_256x128}} {
      continue
    }
    set time [arrival $pin]
    lappend all $time
    set name [get_full_name $cell]
    if {[string match u_ingress.* $name]} {
      lappend ingress $time
    } elseif {[regexp {^u_feeder\.g_stage\[\d+\]\.} $name]} {
      lappend stage_times $name $time
    }
  }
  if {[llength $ingress] == 0} {
    error "no ingress register on clk"
  }
  set reference [mean $all]
  set offsets [lmap time $ingress {expr {$time - $reference}}]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set ingress_mean [expr {[mean $ingress] - $reference}]
  puts [format "clock groups: %s mean of the %d clk registers %.1f ps" $corner [llength $all] $reference]
  puts [format "clock groups: %s ingress, %d registers, mean %+.1f ps from it, %+.1f to %+.1f" \
    $corner [llength $ingress] $ingress_mean $low $high]

  # Registers behind each stage gate of the feeder
  set stages [dict create]
  foreach {pin time} $stage_times {
    regexp {g_stage\[(\d+)\]} $pin -> stage
    dict lappend stages $stage $time
  }
  if {[dict size $stages] == 0} {
    error "no register behind a stage gate of the feeder"
  }
  set times {}
  foreach stage [lsort -integer [dict keys $stages]] {
    set time [expr {[mean [dict get $stages $stage]] - $reference}]
    lappend times $time
    puts [format "clock groups: %s feeder stage %2d, %d registers, mean %+.1f ps" $corner $stage \
      [llength [dict get $stages $stage]] $time]
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "clock groups: %s feeder stages spread %.1f ps over %d gated stages" $corner $spread [llength $times]]
} message]} {
  puts "clock groups: FAIL, could not run: $message"
  exit 1
}

set verdict [expr {abs($ingress_mean) <= $::env(GROUP_INGRESS_AIM) && $spread <= $::env(GROUP_GATE_AIM) ? "MET" : "MISSED"}]
puts [format "clock groups: %s aims %s, ingress %+.1f ps (aim %s), gate spread %.1f ps (aim %s)" $corner $verdict \
  $ingress_mean $::env(GROUP_INGRESS_AIM) $spread $::env(GROUP_GATE_AIM)]
