# Picture of a layout from its DEF, in openroad with QT_QPA_PLATFORM=offscreen
# Environment: LAYOUT_DEF, LAYOUT_IMAGE, TILE_VIEWS, and LAYOUT_HIDDEN for layers left out.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/tile.lef
read_def $::env(LAYOUT_DEF)

set options [list [list "Instances/Physical/*" false]]
if {[info exists ::env(LAYOUT_HIDDEN)]} {
  foreach layer $::env(LAYOUT_HIDDEN) {
    lappend options [list "Layers/$layer" false]
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution 0.2 {*}$arguments $::env(LAYOUT_IMAGE)
