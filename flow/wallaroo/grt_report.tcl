# Slack on the global routes, which are not repaired (see SKIP_INCREMENTAL_REPAIR)
source $::env(WALLAROO_FLOW_DIR)/stage_report.tcl
stage_report 5_1_grt
