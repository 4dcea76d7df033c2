# Liberty view of a finished layout at one corner
# Environment: RELEASE_LIBS (the corner's libraries and macro views), RELEASE_DB, RELEASE_SDC,
# RELEASE_SPEF, RELEASE_CORNER, RELEASE_CELL, RELEASE_LIB, RELEASE_REPORT.
#
# A session holds one corner only: with several loaded, every view gets the slow
# clock-to-output, and the fast view would hide hold at the level above. The SDC has no
# set_driving_cell lines, since the model would count the clock port's driver into every arc.

foreach library $::env(RELEASE_LIBS) {
  read_liberty $library
}
read_db $::env(RELEASE_DB)

# The port delays count from the tree's mean arrival, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(RELEASE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RELEASE_SPEF)

set corner $::env(RELEASE_CORNER)
set cell $::env(RELEASE_CELL)

with_output_to_variable paths {report_checks -path_delay min_max -group_path_count 3 -digits 1}
set report [open $::env(RELEASE_REPORT) w]
puts $report [format "setup_wns %.1f ps  hold_wns %.1f ps" [worst_slack -max] [worst_slack -min]]
puts $report $paths
close $report

write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(RELEASE_LIB)
