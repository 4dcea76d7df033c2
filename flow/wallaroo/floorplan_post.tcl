# After the floorplan: the router's own settings, which the database keeps, then scan flops
source $::env(ROUTER_SETTINGS_TCL)
source $::env(WALLAROO_FLOW_DIR)/scan_swap.tcl
