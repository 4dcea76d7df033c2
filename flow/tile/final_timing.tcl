# Final slack with the extracted parasitics read once for each corner

# The stock report reads the SPEF once for all corners, which leaves fast-corner hold a few
# ps away from sign-off's. Each corner gets its own copy here.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

with_output_to_variable skew {report_clock_skew}
with_output_to_variable setup_paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
with_output_to_variable hold_paths {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s setup_wns %.1f ps  setup_tns %.1f ps  hold_wns %.1f ps  hold_tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $report "\n$skew\n$limits\n$setup_paths\n$hold_paths"
close $report
