# Setup at SS on a placed stage, with ideal clocks and placement parasitics
# Environment: STAGE_DB, STAGE_SDC, TILE_VIEWS and TIMING_REPORT.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_VIEWS)/tile_slow.lib

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report [format "setup_wns %.1f ps" [worst_slack -max]]
puts $report [format "setup_tns %.1f ps" [total_negative_slack -max]]
puts $report [format "failing_endpoints %d" [sta::endpoint_violation_count max]]
close $report

report_checks -path_delay max -group_path_count 40 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
