# Timing, clock and cell summary of a stage, in REPORTS_DIR/NAME.rpt

proc stage_report {name} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 buffers 0 inverters 0 clock_cells 0 hold_cells 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
      continue
    }
    dict incr counts cells
    switch -glob -- $cell {
      DFF* - SDF* { dict incr counts flops }
      BUF* { dict incr counts buffers }
      INV* { dict incr counts inverters }
    }
    switch -glob -- [$inst getName] {
      clkbuf* - clkload* - *clk_buf* { dict incr counts clock_cells }
      hold* { dict incr counts hold_cells }
    }
  }

  set report [open $::env(REPORTS_DIR)/$name.rpt w]
  dict for {kind count} $counts {
    puts $report [format "%-12s %d" $kind $count]
  }
  puts $report ""
  foreach corner $::env(CORNERS) {
    puts $report [format "%-6s setup_wns %7.1f ps  setup_tns %9.1f ps  hold_wns %7.1f ps  hold_tns %9.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach corner $::env(CORNERS) {
    with_output_to_variable latency {report_clock_latency -corner $corner -include_internal_latency}
    with_output_to_variable skew {report_clock_skew -corner $corner -include_internal_latency}
    puts $report "\ncorner $corner\n$latency\n$skew"
  }
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  with_output_to_variable endpoints {report_checks -path_delay max -group_path_count 20 -format end}
  with_output_to_variable setup_paths {report_checks -path_delay max -group_path_count 4 -fields {slew cap fanout} -digits 1}
  with_output_to_variable hold_paths {report_checks -path_delay min -group_path_count 4 -fields {slew cap fanout} -digits 1}
  puts $report "$limits\n$endpoints\n$setup_paths\n$hold_paths"
  close $report
}
