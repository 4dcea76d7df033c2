# Synthesis of one level in gatesyn's Tcl: gatesyn tools/synth.tcl TOP OUTPUT_DIR SDC "BLACK_BOXES" FILES..

lassign $argv top output_dir sdc_file black_boxes
set sources [lrange $argv 4 end]
file mkdir $output_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count 4

# SS libraries, RVT first
# The first file sets the units (ps, fF), and the first threshold gives the flops.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {"fakeram_256x128" in $black_boxes} {
  read_liberty $lib_dir/fakeram_256x128.lib
}

# wires for the placement estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {"fakeram_256x128" in $black_boxes} {
  read_lef $platform_dir/lef/fakeram_256x128.lef
}
flow_source $platform_dir/setRC.tcl

# cells kept out
# DFFHQx4 has no scan twin, and scan flops go in after the floorplan.
# Sequential cells stay RVT. The x1p and xp sizes are barred in layout too.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L ICG*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written
# Sign-off follows registers by name, so none is joined, inverted or dropped for being constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
foreach module $black_boxes {
  if {$module ne "fakeram_256x128"} {
    read_rtl -blackbox $module
  }
}

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates
# A gate whose enable is constant would go, so every ICG instance is kept as placed.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "kept [llength $clock_gates] instantiated clock gates"

synthesize

write_netlist $output_dir/synth.v

# reports
report_results > $output_dir/synth_results.txt
report_estimate > $output_dir/synth_estimate.txt
report_checks -path_count 20 > $output_dir/synth_paths.txt
report_cell_usage > $output_dir/synth_cells.txt

# counts by threshold and kind
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro] || $name in $black_boxes} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  switch -glob -- $name {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}

set summary [open $output_dir/synth_summary.txt w]
puts $summary "top $top"
puts $summary "cells [dict get $counts total]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "macros [dict get $counts macros]"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
foreach vt {RVT LVT SLVT} {
  set share [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts total])}]
  puts $summary [format "%s %d %.1f%%" $vt [dict get $counts $vt] $share]
}

# SLVT may make up at most 32% of the cells at each level.
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]
if {$slvt_share > 32.0} {
  flow_warning [format "SLVT is %.1f%% of the cells, over the 32%% allowed" $slvt_share]
}
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
close $summary
