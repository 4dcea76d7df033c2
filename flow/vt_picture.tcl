# Picture of a routed level with its SLVT cells marked, in openroad -gui with QT_QPA_PLATFORM=offscreen
# Environment: LAYOUT_DEF, LAYOUT_LEFS (macro views), VT_IMAGE and VT_RESOLUTION.

proc fail {message} {
  puts "vt picture: FAIL, $message"
  exit 1
}

if {[catch {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  fail $message
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SLVT cells in cyan, LVT cells in yellow (the GUI's highlight groups 1 and 2), RVT cells as the
# GUI draws them, fill and taps left out
set counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {[string match *_SL $master]} {
    gui::highlight_inst [$inst getName] 1
    dict incr counts SL
  } elseif {[string match *_L $master]} {
    gui::highlight_inst [$inst getName] 2
    dict incr counts L
  } elseif {[string match *_R $master]} {
    dict incr counts R
  }
}
if {[dict get $counts SL] == 0} {
  fail "no SLVT cell in $::env(LAYOUT_DEF)"
}
puts [format "vt picture: %d SLVT, %d LVT, %d RVT cells" [dict get $counts SL] [dict get $counts L] [dict get $counts R]]

# Wires are hidden so that the cells show.
set options [list -display_option {Instances/Physical/* false}]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
file delete $::env(VT_IMAGE)
save_image -area $area -resolution $::env(VT_RESOLUTION) {*}$options $::env(VT_IMAGE)
if {![file exists $::env(VT_IMAGE)]} {
  fail "no picture written to $::env(VT_IMAGE)"
}
puts "vt picture: done, $::env(VT_IMAGE)"
exit
