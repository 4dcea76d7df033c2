# Size and timing after global placement, and the DEF for the early sign-off run

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells by kind
set counts [dict create cells 0 taps 0 scan_flops 0 clock_gates 0 buffers 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  switch -glob -- $name {
    SDFH* { dict incr counts scan_flops }
    ICG* { dict incr counts clock_gates }
    BUF* { dict incr counts buffers }
  }
  switch -glob -- $name {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}

set report [open $::env(REPORTS_DIR)/3_3_place_gp_summary.rpt w]
dict for {kind count} $counts {
  puts $report [format "%-12s %d" $kind $count]
}
puts $report [format "%-12s %.1f%%" SLVT_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $report [format "%-12s %.1f um2" cell_area $cell_area]
puts $report [format "%-12s %.1f um2" core_area $core_area]
puts $report [format "%-12s %.1f%%" utilization [expr {100.0 * $cell_area / $core_area}]]

# Setup with ideal clocks
# Derates, uncertainty, scan flops and clock gates are all in, and the slow corner sets the worst.
puts $report [format "%-12s %.1f ps" setup_wns [worst_slack -max]]
puts $report [format "%-12s %.1f ps" setup_tns [total_negative_slack -max]]
with_output_to_variable endpoints {report_checks -path_delay max -group_path_count 20 -format end}
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
puts $report "\n$endpoints\n$paths"
close $report

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
