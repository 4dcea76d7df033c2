# Top level settings, by stage

export WALLAROO_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(WALLAROO_FLOW_DIR)/../..)

export DESIGN_NAME = wallaroo
export DESIGN_NICKNAME = wallaroo
export PLATFORM = asap7
export NUM_CORES = 4

# Netlist and constraints
# Synthesis runs outside the flow, and its netlist is copied in as 1_2_yosys.v.
# The layout is closed for the tightest mode, the 1.1 GHz grade's func11.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/wallaroo/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/wallaroo_func11.sdc

# Macros
# TILE_VIEWS_DIR holds the tile's abstract, GDS and Liberty for each corner: the tile's own
# routed views, or the stand-ins of layout.mk's tile-views (build/wallaroo_pnr/tile_views)
# while those do not exist. The SRAM has one typical Liberty view and no GDS, and the view
# stands in at both corners.
TILE_VIEWS_DIR ?= build/tile/views
export TILE_VIEWS ?= $(PROJECT_ROOT)/$(TILE_VIEWS_DIR)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/tile.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/tile.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# Libraries: SS for setup and FF for hold, RVT first so that flops and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/tile_fast.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/tile_slow.lib

# The platform sets this list with '=', so the override is needed to add to it.
# DFFHQx4 has no scan twin, and no sequential cell leaves RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Settings of the router's own, from tools/, which the database keeps from the floorplan on.
# Its repair would otherwise buffer nets into or over a tile or SRAM against crosstalk, which
# no limit asks for: one repair on the global routes took 21,625 buffers, against 41 without.
export ROUTER_SETTINGS_TCL ?= $(PROJECT_ROOT)/tools/router_top.tcl

# Floorplan
#
# A 6:1 die of 684 x 114 um. The tiles (54.648 x 96.93 um) hang from the spine strip,
# the top 37 rows (9.99 um), 2.088 um apart, which sets the height. Eight tiles take
# 452 um of the width and leave a center of about 230 um for the seven SRAMs and the
# top's logic.
export DIE_AREA = 0 0 684 114
export CORE_AREA = 0.54 1.08 683.466 112.93
export SPINE_STRIP_ROWS = 37
export TILE_CHANNEL = 2.1
export SRAM_PIN_CHANNEL = 8.0
export SRAM_SOUTH_BAND = 12.0

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.27

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_FLOORPLAN_TCL = $(WALLAROO_FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(WALLAROO_FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(WALLAROO_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(WALLAROO_FLOW_DIR)/rows.tcl
export PDN_TCL = $(WALLAROO_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(WALLAROO_FLOW_DIR)/bumps.tcl
# The pins stand where release 1.0.1 placed them, since the chip's floorplan rests on that
# abstract. pin_places.tcl is generated from its routed top by pin_table.py.
export IO_CONSTRAINTS = $(WALLAROO_FLOW_DIR)/pin_places.tcl

# Bumps over M9, VDD and VSS in a checkerboard
# Static drop is judged at the typical supply.
export BUMP_PITCH = 40.0
export BUMP_PAD = 16.0
export SUPPLY_VOLTAGE = 0.70
export PWR_NETS_VOLTAGES = VDD $(SUPPLY_VOLTAGE)
export GND_NETS_VOLTAGES = VSS 0.0

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# The placer's first repair pass runs at 30% overflow, while the cells are still spread from
# the center, and buffered nets that later placement made short: 3,862 buffers and 268 um2
# in release 1.3. Only the pass at 18% overflow is kept.
export GPL_KEEP_OVERFLOW = 0.2
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WALLAROO_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(WALLAROO_FLOW_DIR)/global_place_post.tcl

# Spare cells
# A group on each cell of a 48 x 28 um grid that has room, and four more where the
# registers are densest, placed before the chains are stitched so that the flops join them.
# The mix and count are derived in the specification's section Spare cells.
export SPARE_TCL = $(PROJECT_ROOT)/flow/spares.tcl
export SPARE_CELLS = SDFHx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1 \
  BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
  AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 \
  AO22x1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
export SPARE_PITCH = 48 28
export SPARE_EXTRA_GROUPS = 4

# Detailed placement
export ENABLE_DPO = 1

# Clock tree
#
# One tree from the clk pin in the middle of the north edge runs along the spine strip to
# the tiles' clock pins, the spine stages and the center. The tiles' pins are reached
# earlier by the insertion delay in their Liberty views (about 200 ps at SS). The SRAMs'
# clock pins are cut off before the tree is built, or the tree builder puts them with the
# tiles on one macro tree. After it, each gets a buffer on the register tree, at the level
# that clocks it no later than SRAM_CLOCK_LEAD (ps) before the flops' mean arrival at SS.
# hclk gets its own small tree. Aims as in the tile: 60 ps of slew at SS and 25 ps of skew,
# with clock wires estimated on M5.
# CTS_TOOL_ARGS adds the tree builder's own options (tools/tools.mk): each clock gate may be
# copied, so that the gates of the ingress are clocked closer to their registers.
CTS_TOOL_ARGS ?=
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 25 $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(WALLAROO_FLOW_DIR)/cts_prepare.tcl
export SRAM_CLOCK_LEAD = 10
export SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_R

# A leaf buffer of its own size for each tile pair, and a buffer in front of it for three of
# them, whose port registers were early against the spine's (tile_clocks.tcl). With the 1.5
# tile the east far pair needs none: with one its port registers came up to 40 ps after the
# middle spine stage at SS, and the west far pair up to 24 ps before it (run r37).
export TILE_CLOCK_BUFFERS = u_tile_w3+u_tile_w2 BUFx5_ASAP7_75t_R u_tile_w1+u_tile_w0 BUFx5_ASAP7_75t_R \
  u_tile_e1+u_tile_e0 BUFx5_ASAP7_75t_R u_tile_e3+u_tile_e2 BUFx5_ASAP7_75t_R
export TILE_CLOCK_DELAYS = u_tile_w3+u_tile_w2 BUFx6f_ASAP7_75t_R u_tile_w1+u_tile_w0 BUFx6f_ASAP7_75t_R \
  u_tile_e1+u_tile_e0 BUFx6f_ASAP7_75t_R

# The port budgets count from the tree's mean arrival, so the constraints are read again once
# the tree stands, and timing is repaired in the same session against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WALLAROO_FLOW_DIR)/cts_repair.tcl
export WALLAROO_SDC = $(PROJECT_ROOT)/constraints/wallaroo_func11.sdc

# Repair after the tree keeps 20% of each slew and load limit and 15 ps of setup in hand for
# routing. Hold is repaired to the 5 ps aim plus the difference between this step's estimate
# and sign-off's parasitics that 98% of the ends near the margin stay within, 7.2 ps as
# measured on release 1.3 (make hold-margin); the repair after routing, on extracted wires,
# takes the rest.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 12
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Global route
# Overflow stops the step, since no congestion is allowed into detailed routing. Timing is
# not repaired on the global routes: their estimate puts the clock 45 to 75 ps later at the
# registers than extraction does at SS (the trunks are routed wide), and hold repair on it
# padded port inputs by 80 ps more than they needed, which then missed setup.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(WALLAROO_FLOW_DIR)/grt_report.tcl

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Fill
# Filler and decap cells close every row. The platform has no metal fill rules.
export USE_FILL = 0

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report, so they get the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(WALLAROO_FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(WALLAROO_FLOW_DIR)/final_timing.tcl
