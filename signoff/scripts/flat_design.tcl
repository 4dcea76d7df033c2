# Both levels flat in one session: final netlists, each level's parasitics and one mode's
# constraints, at one corner

set top_run $::env(FLAT_TOP_RUN)
set block_run $::env(FLAT_BLOCK_RUN)
set corner $::env(FLAT_CORNER)

# Libraries
# The sign-off run keeps an edited copy of some kit libraries under its liberty folder (the
# clock-gating cell's arcs), and the flat session reads that copy where one exists.
foreach lib $::env(FLAT_LIBS) {
  set path [file normalize $lib]
  set edited $top_run/liberty$path
  if {[file exists $edited]} {
    set path $edited
  }
  read_liberty $path
}

# Netlists, the block's first so that the top links its instances to it
foreach netlist [list $block_run/layout/final.v $top_run/layout/final.v] {
  if {![file exists $netlist]} {
    error "flat design: $netlist is missing"
  }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set block_instances [get_cells -filter "ref_name == $::env(FLAT_BLOCK)"]
if {![llength $block_instances]} {
  error "flat design: the top has no instance of $::env(FLAT_BLOCK)"
}

# Parasitics
proc read_parasitics {} {
  global top_run block_run corner block_instances
  read_spef $top_run/parasitics/$corner.spef
  foreach instance $block_instances {
    read_spef -path [get_full_name $instance] $block_run/parasitics/$corner.spef
  }
}

foreach run [list $top_run $block_run] {
  if {![file exists $run/parasitics/$corner.spef]} {
    error "flat design: $run/parasitics/$corner.spef is missing"
  }
}
read_parasitics

# Constraints
# The tree is built, so the procedure that the SDC sources measures the mean arrival. A port
# load set after the parasitics is not timed until they are read again, so they are.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# Annotation
# Outputs and inputs that drive nothing (unused adder carries, spare tie cells, unread input
# ports) carry no parasitics.
# Any other driver without them, or with a part of its net missing, would be timed with no
# wire, which is where the two levels' parasitics fail to join.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    set expected($section) $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[string trim $line] ne ""} {
    error "flat design: unparsed annotation report line '$line'"
  }
}
if {![info exists expected(unannotated)] || ![info exists expected(partial)]
    || $expected(unannotated) != [llength $unannotated] || $expected(partial) != [llength $partial]} {
  error "flat design: the annotation report was not read whole"
}
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set others [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
  } elseif {[llength [get_ports -quiet $name]] && [llength [get_nets -quiet $name]]} {
    set others [llength [get_pins -of_objects [get_nets $name]]]
  } else {
    set others 1
  }
  if {$others > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] || [llength $partial]} {
  error "flat design: drivers without parasitics [lrange $loaded 0 9], partly annotated [lrange $partial 0 9]"
}

puts "flat design: $::env(FLAT_TOP) with [llength $block_instances] copies of $::env(FLAT_BLOCK), [llength [get_cells -hierarchical *]] cells, corner $corner, constraints $::env(FLAT_SDC), [llength $unannotated] outputs that drive nothing"
