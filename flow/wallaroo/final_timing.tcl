# Final slack with the extracted parasitics read once for each corner

# The stock report reads the SPEF once for all corners, which leaves fast-corner hold a few
# ps away from sign-off's. Each corner gets its own copy here.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

source $::env(WALLAROO_FLOW_DIR)/stage_report.tcl
stage_report 6_final_timing
