# Before the floorplan
# The floorplan step repairs setup before any later step reads the dont-use list, and would
# otherwise swap flops to LVT and SLVT, which have no scan twin here.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(WALLAROO_FLOW_DIR)/revision_keep.tcl
