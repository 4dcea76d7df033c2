# Tile partition settings, by stage

TILE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME = tile
export DESIGN_NICKNAME = tile
export PLATFORM = asap7
export NUM_CORES = 4

# Netlist and constraints
# Synthesis runs outside the flow, which only copies its netlist.
# The layout is closed for the tightest mode, the 1.1 GHz grade's func11.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/tile/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tile_func11.sdc

# Libraries: SS for setup and FF for hold, RVT first so that flops and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform sets this list with '=', so the override is needed to add to it.
# DFFHQx4 has no scan twin, and no sequential cell leaves RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Floorplan
#
# Synthesis gives 2539 um2, scan flops add 280 um2 (SDFHx1 is 0.073 um2 larger than
# DFFHQNx1, for 3838 flops), and taps, port buffers, the scan_en tree and timing repair in
# global placement added 121 um2 more in the first placement: 2940 um2. At 58% that needs
# 5069 um2. The core is 32 bit columns of 31 sites (1.674 um), 53.568 um wide, so it needs
# 94.63 um of height, or 351 rows of 0.27 um (94.77 um). The narrow, tall shape lets eight
# tiles and the center fill a 6:1 die with no empty band under the tiles. A margin of
# 0.54 um at the sides and 1.08 um at the top and bottom keeps the north-edge pins clear
# of the core.
export TILE_COLUMNS = 32
export TILE_COLUMN_SITES = 31
export DIE_AREA = 0 0 54.648 96.93
export CORE_AREA = 0.54 1.08 54.108 95.85

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL = $(TILE_FLOW_DIR)/columns.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
# Only the placer's repair pass at 18% overflow is kept: the one at 30%, with the cells still
# spread from the center, added 49 um2 of buffers in release 1.2.
export GPL_KEEP_OVERFLOW = 0.2
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/place_report.tcl

# Spare cells
# A group on each cell of an 18 x 24 um grid that has room, and four more where the
# registers are densest, placed after the first global placement so that the flops join the
# chains. The mix and count are derived in the specification's section Spare cells.
export SPARE_TCL = $(PROJECT_ROOT)/flow/spares.tcl
export SPARE_CELLS = SDFHx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1 \
  BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
  AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 \
  AO22x1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
export SPARE_PITCH = 18 24
export SPARE_EXTRA_GROUPS = 4

# Detailed placement
# Design repair and legalization, then improve_placement, as the flow runs them.
export ENABLE_DPO = 1

# Clock tree
#
# The tile builds its own tree from the clk pin. Sign-off allows 60 ps of clock pin slew at
# the typical corner and holds the port registers within 30 ps of the mean arrival. The tree
# is aimed at 60 ps at the slow corner, which gives about 42 ps at the typical one, and at
# 25 ps of skew, with clock wires estimated on M5.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 25
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_wires.tcl

# The port budgets count from the tree's mean arrival, so the constraints are read again once
# the tree stands, and timing is repaired in the same session against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl
export TILE_SDC = $(PROJECT_ROOT)/constraints/tile_func11.sdc

# Setup is repaired with 15 ps in hand against the flow's own extraction, which read the tile
# 9 ps below sign-off at 909 ps (run r37), so that sign-off keeps the 30 ps aim.
export SETUP_SLACK_MARGIN = 15

# Hold is repaired at the fast corner with 6 ps in hand, which flat timing at the top takes
# back across the tile's edge.
export HOLD_SLACK_MARGIN = 6

# Global route
# No edge may stay over its adjusted capacity when detailed routing starts.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Fill
# Filler and decap cells close every row. The platform has no metal fill rules.
export USE_FILL = 0

# Final report
export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final_timing.tcl
