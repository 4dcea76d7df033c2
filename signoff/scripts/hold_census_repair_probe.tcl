# The hold repair after routing, run again on the database before it, to see the slack that
# it sees at given pins before and after its buffers. Only a DEF of the result is written,
# for the census: no routing, no extraction.
# Environment: CENSUS_DB, CENSUS_SPEF, CENSUS_SLOW_LIBS, CENSUS_FAST_LIBS, CENSUS_SDC,
# CENSUS_PINS (a file of pin names), CENSUS_OUT (file stem), CENSUS_DONT_USE,
# CENSUS_HOLD_MARGIN and CENSUS_SETUP_MARGIN (ps), and CENSUS_REPAIR_OPTIONS for more options.

# Both corners in one session, as the flow's repair has them
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ::env(CENSUS_[string toupper $corner]_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CENSUS_DB)
set_dont_use $::env(CENSUS_DONT_USE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CENSUS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(CENSUS_PINS)]
set pins [get_pins [split [string trim [read $channel]] \n]]
close $channel
set stem $::env(CENSUS_OUT)

proc census_report {label} {
  global pins stem
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -to $pins -group_path_count 1000000 -endpoint_path_count 1 \
      -format end > $stem.$label.$corner.rpt
  }
  report_checks -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(CENSUS_HOLD_MARGIN) -format end > $stem.$label.margin.rpt
  puts [format "hold census: probe %s, fast hold %.2f ps, slow setup %.2f ps" $label \
    [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
}

census_report before
remove_fillers
repair_timing -hold -hold_margin $::env(CENSUS_HOLD_MARGIN) -setup_margin $::env(CENSUS_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning {*}$::env(CENSUS_REPAIR_OPTIONS)
census_report after
write_def $stem.def
