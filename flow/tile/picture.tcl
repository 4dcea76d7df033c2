# Picture of the routed tile from its DEF, in openroad with QT_QPA_PLATFORM=offscreen
# Environment: LAYOUT_DEF and LAYOUT_IMAGE.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(LAYOUT_DEF)

# Fill and tap cells are left out so that the logic and wires show.
save_image -resolution 0.05 -display_option {Instances/Physical/* false} $::env(LAYOUT_IMAGE)
