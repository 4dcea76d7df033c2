# Picture of the ECO's cells in the routed top, from its DEF
# Environment: LAYOUT_DEF, LAYOUT_IMAGE, TILE_VIEWS

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/tile.lef
read_def $::env(LAYOUT_DEF)

# Patch cells and the new flops
set block [ord::get_db_block]
proc added {inst} {
  set name [$inst getName]
  expr {[string match "eco_*" $name] || [string match "*clear*" $name]}
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![added $inst]} continue
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
puts "eco picture: [expr {[llength $xs] / 2}] cells"

# The picture has no highlight outside the GUI, so every other standard cell is taken out
# of this session's copy, and the macros stay for orientation.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [added $inst]} continue
  odb::dbInst_destroy $inst
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set margin 5.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / $dbu + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + $margin}]]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.05 {*}$options $::env(LAYOUT_IMAGE)
