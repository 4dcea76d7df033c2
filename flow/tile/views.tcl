# Views of the routed tile for the top: abstract LEF, and Liberty for one corner a session
#
# With several corners loaded, every view would get the slow clock-to-output, so each corner
# is written in a session of its own. The SDC has no set_driving_cell lines, since the model
# would count the port's driver into every arc.
# Environment: VIEW_DB, VIEW_SPEF, VIEW_SDC, VIEW_CORNER (slow, typical or fast), VIEW_DIR.

set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# libraries of the corner, RVT first, in the releases that the flow reads
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release
  }
}

read_db $::env(VIEW_DB)

# The port delays count from the tree's mean arrival, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Abstract, once
# Every layer that the tile uses is blocked over the whole die, the M5 straps included,
# so the top crosses on M6 and M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tile.lef
}

with_output_to_variable paths {report_checks -path_delay min_max -group_path_count 3 -digits 1}
set report [open $view_dir/tile_${corner}_paths.rpt w]
puts $report [format "setup_wns %.1f ps  hold_wns %.1f ps" [worst_slack -max] [worst_slack -min]]
puts $report $paths
close $report

write_timing_model -library_name tile_$corner -cell_name tile $view_dir/tile_$corner.lib
