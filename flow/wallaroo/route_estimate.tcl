# Global route of a placed stage, before the clock tree, to see congestion early
# Environment: STAGE_DB, ROUTE_REPORT_DIR. Layers and adjustments are the flow's.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(STAGE_DB)
file mkdir $::env(ROUTE_REPORT_DIR)

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform_dir/fastroute.tcl

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(ROUTE_REPORT_DIR)/congestion.rpt
