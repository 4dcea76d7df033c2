# Picture of the spare cells in a routed layout, from its DEF
# Environment: LAYOUT_DEF, LAYOUT_LEFS, LAYOUT_IMAGE

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The picture has no highlight outside the GUI, so every standard cell but the spares is
# taken out of this session's copy, and the macros stay for orientation.
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
puts "spare picture: $spares cells"
if {$spares == 0} {
  error "spare picture: no spare cells in $::env(LAYOUT_DEF)"
}

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution 0.1 {*}$options $::env(LAYOUT_IMAGE)
