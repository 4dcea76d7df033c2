# Port budgets against the built tree, then timing repair

# The tree has reached the spare flops, so they are kept from repair like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# at_mean_arrival gives each port delay a reference pin at the tree's mean arrival once
# the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report after repair
# The stage's own report comes before this hook, so the slack after repair is written here.
with_output_to_variable skew {report_clock_skew}
with_output_to_variable setup_paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
with_output_to_variable hold_paths {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1}
set report [open $::env(REPORTS_DIR)/4_cts_repaired.rpt w]
puts $report [format "setup_wns %.1f ps" [worst_slack -max]]
puts $report [format "setup_tns %.1f ps" [total_negative_slack -max]]
puts $report [format "hold_wns %.1f ps" [worst_slack -min]]
puts $report [format "hold_tns %.1f ps" [total_negative_slack -min]]
puts $report "\n$skew\n$setup_paths\n$hold_paths"
close $report
