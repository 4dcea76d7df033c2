# Stand-in views of the tile, until its routed views exist: abstract LEF and one Liberty corner
#
# They are written from the tile's database after its clock tree, with estimated wires. A
# placed database would do for the abstract, but its clock pin carries every register
# (680 fF) and its model has no insertion delay, which the top's tree is balanced against.
# Run once a corner, since a session with several corners loaded gives every view the slow
# clock-to-output. Environment: TILE_DB, TILE_SDC (without set_driving_cell, which would count
# the port's driver into every arc), TILE_CORNER (slow, typical or fast) and VIEW_DIR.

set corner $::env(TILE_CORNER)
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

read_db $::env(TILE_DB)

# The port delays count from the tree's mean arrival, as in the tile's flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The M5 straps and every layer that the tile routes on are covered whole, so the top
# crosses on M6 and M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tile.lef
}

with_output_to_variable paths {report_checks -path_delay min_max -group_path_count 3 -digits 1}
set report [open $view_dir/tile_${corner}_paths.rpt w]
puts $report [format "setup_wns %.1f ps  hold_wns %.1f ps" [worst_slack -max] [worst_slack -min]]
puts $report $paths
close $report

write_timing_model -library_name tile_$corner -cell_name tile $view_dir/tile_$corner.lib
