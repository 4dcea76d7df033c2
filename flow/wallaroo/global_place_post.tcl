# After the timed global placement
source $::env(WALLAROO_FLOW_DIR)/revision_pairs.tcl
source $::env(WALLAROO_FLOW_DIR)/place_report.tcl
