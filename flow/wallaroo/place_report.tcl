# Size, macros and timing after global placement, and the DEF for pictures and early sign-off

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# area of the rows, which is where the top's cells can go
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# cells by kind
set counts [dict create cells 0 taps 0 flops 0 clock_gates 0 buffers 0 macros 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
set macro_lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set box [$inst getBBox]
    lappend macro_lines [format "%-24s %-16s %-3s %9.3f %8.3f %9.3f %8.3f" [$inst getName] $name [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  switch -glob -- $name {
    DFF* - SDF* { dict incr counts flops }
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
puts $report [format "%-12s %.3f x %.3f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "%-12s %.3f x %.3f um at (%.3f, %.3f)" core [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
dict for {kind count} $counts {
  puts $report [format "%-12s %d" $kind $count]
}
puts $report [format "%-12s %.1f%%" SLVT_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $report [format "%-12s %.1f um2" cell_area $cell_area]
puts $report [format "%-12s %.1f um2" row_area $row_area]
puts $report [format "%-12s %.1f%%" utilization [expr {100.0 * $cell_area / $row_area}]]

puts $report "\nmacros (name, master, orientation, lower left and upper right in um)"
puts $report [join [lsort $macro_lines] "\n"]

# Setup with ideal clocks, worst over both corners, which is SS
puts $report [format "\n%-12s %.1f ps" setup_wns [worst_slack -max]]
puts $report [format "%-12s %.1f ps" setup_tns [total_negative_slack -max]]
with_output_to_variable endpoints {report_checks -path_delay max -group_path_count 30 -format end}
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
puts $report "\n$endpoints\n$paths"
close $report

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
