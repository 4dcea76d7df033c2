# Top level settings, by stage

WALLAROO_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(WALLAROO_FLOW_DIR)/../..)

export DESIGN_NAME = wallaroo
export DESIGN_NICKNAME = wallaroo
export PLATFORM = asap7
export NUM_CORES = 4

# Netlist and constraints
# Synthesis runs outside the flow, and its netlist is copied in as 1_2_yosys.v.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/wallaroo/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/wallaroo_func.sdc

# Macros
# The tile views are stand-ins that tile_views.tcl writes from the tile's placed database,
# until the tile's own flow writes them. The SRAM has one typical Liberty view, which
# stands in at both corners.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/wallaroo_pnr/tile
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/tile.lef

# Libraries: SS for setup and FF for hold, RVT first so that flops and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/tile_ff.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/tile_ss.lib

# The platform sets this list with '=', so the override is needed to add to it.
# DFFHQx4 has no scan twin, and no sequential cell leaves RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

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

export MACRO_PLACEMENT_TCL = $(WALLAROO_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(WALLAROO_FLOW_DIR)/rows.tcl
export PDN_TCL = $(WALLAROO_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(WALLAROO_FLOW_DIR)/bumps.tcl
export IO_CONSTRAINTS = $(WALLAROO_FLOW_DIR)/pins.tcl

# Bumps over M9, VDD and VSS in a checkerboard
# Static drop is judged at the typical supply.
export BUMP_PITCH = 40.0
export BUMP_PAD = 16.0
export SUPPLY_VOLTAGE = 0.70
export PWR_NETS_VOLTAGES = VDD $(SUPPLY_VOLTAGE)
export GND_NETS_VOLTAGES = VSS 0.0

# Placement
export PRE_IO_PLACEMENT_TCL = $(WALLAROO_FLOW_DIR)/pin_keepouts.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(WALLAROO_FLOW_DIR)/place_report.tcl
