# SRAM clocks, scan chains by clock leaf, then the last repair against the built tree

source $::env(WALLAROO_FLOW_DIR)/sram_clocks.tcl
source $::env(WALLAROO_FLOW_DIR)/tile_clocks.tcl
source $::env(WALLAROO_FLOW_DIR)/scan_reorder.tcl

# The tree has reached the spare flops and the chains are in their last order, so the flops
# are kept from repair like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# at_mean_arrival gives each port delay a reference pin at the tree's mean arrival once
# the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(WALLAROO_SDC)
set_propagated_clock [all_clocks]

# Slew, load, setup and hold are repaired here for the last time, on the placement's estimate
# (see SKIP_INCREMENTAL_REPAIR in the configuration).
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# Hold is repaired to the measured margin only at ends below it (CTS_HOLD_REPAIR_OPTIONS,
# tools/tools.mk), with the kit's delay cells free for this step alone: one delay cell
# stands in for a chain of two or three small buffers on a port input.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose \
  {*}$::env(CTS_HOLD_REPAIR_OPTIONS)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The stage's own report comes before this hook, so the slack after repair is written here.
source $::env(WALLAROO_FLOW_DIR)/stage_report.tcl
stage_report 4_cts_repaired
