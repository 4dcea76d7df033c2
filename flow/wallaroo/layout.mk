# Top layout: tile views, floorplan, placement, clock tree, routing and the final database
#
# Each stage runs the flow's steps from the database that the stage before it saved, and has
# a stamp of its inputs as the tile's stages have. The stamps chain, so a new floorplan or
# new tile views redo every stage after them.

WALLAROO_CONFIG := flow/wallaroo/config.mk
WALLAROO_WORK := build/wallaroo_pnr
WALLAROO_RESULTS := $(WALLAROO_WORK)/results/asap7/wallaroo/base
WALLAROO_REPORTS := $(WALLAROO_WORK)/reports/asap7/wallaroo/base
ROUTER_SETTINGS_TCL ?= tools/router_top.tcl
WALLAROO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(WALLAROO_CONFIG) WORK_HOME=$(CURDIR)/$(WALLAROO_WORK) $(PNR_FLOW_VARS) \
  ROUTER_SETTINGS_TCL=$(abspath $(ROUTER_SETTINGS_TCL)) CTS_TOOL_ARGS='$(PNR_CTS_OPTIONS)'

# The folder of the tile's views is set in the top's configuration.
$(eval $(shell grep '^TILE_VIEWS_DIR' $(WALLAROO_CONFIG)))
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS_DIR)/,tile.lef tile.gds tile_slow.lib tile_typical.lib tile_fast.lib)
STAND_IN_VIEWS := build/wallaroo_pnr/tile_views

.PHONY: tile-views floorplan-top place-top cts-top route-top final-top-rtl

tile-views: $(addprefix $(STAND_IN_VIEWS)/,tile.lef tile.gds tile_slow.lib tile_typical.lib tile_fast.lib)
floorplan-top: $(WALLAROO_RESULTS)/2_floorplan.odb
place-top: $(WALLAROO_RESULTS)/3_place.odb
cts-top: $(WALLAROO_RESULTS)/4_cts.odb
route-top: $(WALLAROO_RESULTS)/5_route.odb
final-top-rtl: build/wallaroo/from_rtl/final.def build/wallaroo/from_rtl/final.gds

# Stand-in tile views
#
# Until the tile's routed views exist, the abstract and each corner's Liberty come from a
# copy of the tile's database after its clock tree, one session a corner, from the tile's
# constraints without their driving cells. The GDS holds the tile's placed cells, unrouted.
# The database is taken as it stands: its stamp counts it, but this target does not run the
# tile's own stages.
STAND_IN_SOURCE := build/tile/results/asap7/tile/base/4_cts.odb
STAND_IN_CORNERS := slow typical fast
STAND_IN_INPUTS := $(STAND_IN_SOURCE) constraints/tile_func.sdc flow/wallaroo/tile_views.tcl flow/wallaroo/tile_gds.py

$(STAMPS)/top_tile_views: $(filter-out $(STAND_IN_SOURCE),$(STAND_IN_INPUTS)) FORCE
	$(call stamp,$(STAND_IN_INPUTS),$(RUN_LAYOUT_TCL) $(STAND_IN_CORNERS) $(PNR_VERSION))

$(STAND_IN_VIEWS)/tile.lef: $(STAMPS)/top_tile_views
	mkdir -p $(@D)
	cp $(STAND_IN_SOURCE) $(@D)/tile_source.odb
	grep -v '^ *set_driving_cell' constraints/tile_func.sdc > $(@D)/tile_views.sdc
	for corner in $(STAND_IN_CORNERS); do \
	  TILE_DB=$(@D)/tile_source.odb TILE_SDC=$(@D)/tile_views.sdc TILE_CORNER=$$corner VIEW_DIR=$(@D) \
	    $(RUN_LAYOUT_TCL) flow/wallaroo/tile_views.tcl > $(@D)/tile_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/tile_$$corner.log; exit 1; }; \
	done
	VIEW_DB=$(@D)/tile_source.odb VIEW_DEF=$(@D)/tile_source.def \
	  $(RUN_LAYOUT_TCL) flow/wallaroo/write_def.tcl > $(@D)/tile_def.log 2>&1 || { tail -20 $(@D)/tile_def.log; exit 1; }
	klayout -zz -r flow/wallaroo/tile_gds.py -rd input_def=$(@D)/tile_source.def -rd output=$(@D)/tile.gds \
	  -rd lefs="$(TECH_LEF_FILE) $(CELL_LEFS)" -rd gds="$(CELL_GDS)" > $(@D)/tile_gds.log 2>&1 \
	  || { tail -20 $(@D)/tile_gds.log; exit 1; }

$(addprefix $(STAND_IN_VIEWS)/,tile.gds tile_slow.lib tile_typical.lib tile_fast.lib): $(STAND_IN_VIEWS)/tile.lef

TECH_LEF_FILE := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Floorplan
# The router's own settings for the top (ROUTER_SETTINGS_TCL, in tools/), scan flops in
# place of the plain ones, then macros, rows and taps, the power grid and the bumps.
WALLAROO_FLOORPLAN_INPUTS := build/wallaroo/synth.v constraints/wallaroo_func11.sdc $(WALLAROO_CONFIG) \
  $(TILE_VIEW_FILES) $(ROUTER_SETTINGS_TCL) \
  $(addprefix flow/wallaroo/,floorplan_pre.tcl revision_keep.tcl floorplan_post.tcl scan_swap.tcl macros.tcl rows.tcl pdn.tcl bumps.tcl pin_places.tcl)

$(STAMPS)/top_floorplan: $(WALLAROO_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(WALLAROO_FLOORPLAN_INPUTS),$(WALLAROO_FLOW) $(PNR_VERSION))

$(WALLAROO_RESULTS)/2_floorplan.odb: $(STAMPS)/top_floorplan
	mkdir -p $(@D)
	cp build/wallaroo/synth.v $(@D)/1_2_yosys.v
	cp constraints/wallaroo_func11.sdc $(@D)/1_2_yosys.sdc
	$(WALLAROO_FLOW) do-1_synth do-floorplan

# Placement
# A first placement for the scan chains, pins, the timed placement, repair and legalization
WALLAROO_PLACE_INPUTS := $(STAMPS)/top_floorplan flow/spares.tcl \
  $(addprefix flow/wallaroo/,scan_stitch.tcl global_place_post.tcl revision_pairs.tcl place_report.tcl)

$(STAMPS)/top_place: $(WALLAROO_PLACE_INPUTS) FORCE
	$(call stamp,$(WALLAROO_PLACE_INPUTS),$(WALLAROO_FLOW) $(PNR_VERSION))

$(WALLAROO_RESULTS)/3_place.odb: $(STAMPS)/top_place | $(WALLAROO_RESULTS)/2_floorplan.odb
	$(WALLAROO_FLOW) do-place
	head -20 $(WALLAROO_REPORTS)/3_3_place_gp_summary.rpt

# Clock tree, SRAM clocks, scan chains reordered by clock leaf, and the last repair of
# slew, load and timing, against the port budgets of the built tree
WALLAROO_CTS_INPUTS := $(STAMPS)/top_place \
  $(addprefix flow/wallaroo/,cts_prepare.tcl cts_repair.tcl sram_clocks.tcl tile_clocks.tcl scan_reorder.tcl stage_report.tcl)

$(STAMPS)/top_cts: $(WALLAROO_CTS_INPUTS) FORCE
	$(call stamp,$(WALLAROO_CTS_INPUTS),$(WALLAROO_FLOW) $(PNR_VERSION) $(CTS_HOLD_REPAIR_OPTIONS))

$(WALLAROO_RESULTS)/4_cts.odb: $(STAMPS)/top_cts | $(WALLAROO_RESULTS)/3_place.odb
	$(WALLAROO_FLOW) do-cts
	head -12 $(WALLAROO_REPORTS)/4_cts_repaired.rpt

# Routing
# Global routing comes first and stops on overflow, so that no congestion reaches the
# detailed router. Filler cells close the rows.
WALLAROO_ROUTE_INPUTS := $(STAMPS)/top_cts flow/wallaroo/grt_report.tcl flow/wallaroo/hold_repair.tcl flow/wallaroo/signoff_cuts.tcl

# Hold is then repaired once more on extracted parasitics (hold_repair.tcl), with setup
# at SS kept, and the repaired database takes the routed one's place. Only ends below the
# margin get buffers. With both corners loaded, the port delays count from one reference pin
# for both, which at FF lay up to 5 ps later than sign-off's pin in run r29, so a port input
# repaired to a margin of 7 ps kept only +2.9 ps in sign-off. The margin is the 5 ps aim of
# release 1.3, those 5 ps and 1 ps more.
ROUTED_HOLD_MARGIN ?= 11
ROUTED_SETUP_MARGIN ?= 10
# Setup at SS that the same session first repairs to, on the routed wires
ROUTED_SETUP_TARGET ?= 30

$(STAMPS)/top_route: $(WALLAROO_ROUTE_INPUTS) FORCE
	$(call stamp,$(WALLAROO_ROUTE_INPUTS),$(WALLAROO_FLOW) $(PNR_VERSION) $(ROUTED_HOLD_MARGIN) $(ROUTED_SETUP_MARGIN) $(ROUTED_SETUP_TARGET) $(ROUTED_HOLD_REPAIR_OPTIONS) $(ROUTED_SETUP_REPAIR_OPTIONS))

$(WALLAROO_RESULTS)/5_1_grt.odb: $(STAMPS)/top_route | $(WALLAROO_RESULTS)/4_cts.odb
	$(WALLAROO_FLOW) do-5_1_grt
	head -12 $(WALLAROO_REPORTS)/5_1_grt.rpt

$(WALLAROO_RESULTS)/5_route.odb: $(WALLAROO_RESULTS)/5_1_grt.odb
	$(WALLAROO_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(WALLAROO_RESULTS)/5_route.odb $(WALLAROO_RESULTS)/5_4_route_before_hold.odb
	HOLD_INPUT=$(abspath $(WALLAROO_RESULTS)/5_4_route_before_hold.odb) HOLD_OUTPUT=$(abspath $@) \
	  WALLAROO_SDC=$(abspath constraints/wallaroo_func11.sdc) ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ROUTED_SETUP_TARGET=$(ROUTED_SETUP_TARGET) ROUTED_HOLD_REPAIR_OPTIONS='$(ROUTED_HOLD_REPAIR_OPTIONS)' ROUTED_SETUP_REPAIR_OPTIONS='$(ROUTED_SETUP_REPAIR_OPTIONS)' \
	  $(WALLAROO_FLOW) run RUN_SCRIPT=$(abspath flow/wallaroo/hold_repair.tcl) RUN_LOG_NAME_STEM=5_4_hold_repair > /dev/null \
	  || { tail -30 $(WALLAROO_WORK)/logs/asap7/wallaroo/base/5_4_hold_repair.log; exit 1; }
	cat $(WALLAROO_RESULTS)/5_route.rpt

# Final database with its report, the DEF and GDS
# The DEF is the one that the final step writes from its database, before extraction. This
# tree's own top is laid out from its RTL only on request (final-top-rtl), as the start of a
# next base. Release 1.5.1's top is the metal-only revision of release 1.5's (metal_eco.mk).
WALLAROO_FINAL_INPUTS := $(STAMPS)/top_route $(addprefix flow/wallaroo/,final_rc.tcl final_timing.tcl picture.tcl)

$(STAMPS)/top_final: $(WALLAROO_FINAL_INPUTS) FORCE
	$(call stamp,$(WALLAROO_FINAL_INPUTS),$(WALLAROO_FLOW) $(PNR_VERSION))

build/wallaroo/from_rtl/final.def: $(STAMPS)/top_final | $(WALLAROO_RESULTS)/5_route.odb
	$(WALLAROO_FLOW) do-finish do-gds
	mkdir -p $(@D)
	cp $(WALLAROO_RESULTS)/6_final.def $@
	head -12 $(WALLAROO_REPORTS)/6_final_timing.rpt

build/wallaroo/from_rtl/final.gds: build/wallaroo/from_rtl/final.def
	cp $(WALLAROO_RESULTS)/6_final.gds $@

# Picture of the top's final layout
# It leaves out the M8 and M9 mesh so that the signal wires show.

build/wallaroo/wallaroo.png: build/wallaroo/final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ TILE_VIEWS=$(TILE_VIEWS_DIR) LAYOUT_HIDDEN="M8 M9 V7 V8" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 flow/wallaroo/picture.tcl > build/wallaroo/picture.log 2>&1 \
	  || (tail -20 build/wallaroo/picture.log; exit 1)
