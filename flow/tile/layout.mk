# Tile layout after placement: clock tree, routing, final database, views and sign-off
#
# Each stage runs the flow's steps from the database that the stage before it saved, and has
# a stamp of its inputs as the placement has. The stamps chain, so a new placement redoes
# every stage after it. The names that the root Makefile also sets are given here too, since
# this file may be read ahead of them.

STAMPS ?= build/stamps
TILE_CONFIG ?= flow/tile/config.mk
TILE_RESULTS ?= build/tile/results/asap7/tile/base
TILE_REPORTS := build/tile/reports/asap7/tile/base
TILE_VIEWS := build/tile/views

.PHONY: cts-tile route-tile final-tile views-tile tile-signoff

cts-tile: $(TILE_RESULTS)/4_cts.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: build/tile/final.def build/tile/final.gds build/tile/tile.png
views-tile: $(TILE_VIEWS)/tile.lef $(TILE_VIEWS)/tile.gds \
  $(TILE_VIEWS)/tile_slow.lib $(TILE_VIEWS)/tile_typical.lib $(TILE_VIEWS)/tile_fast.lib

# Resizing, detailed placement and the clock tree, with timing repair after the tree
TILE_CTS_INPUTS := $(STAMPS)/tile_place constraints/tile_func11.sdc flow/tile/cts_wires.tcl flow/tile/cts_repair.tcl

$(STAMPS)/tile_cts: $(TILE_CTS_INPUTS) FORCE
	$(call stamp,$(TILE_CTS_INPUTS),$(TILE_FLOW) $(PNR_VERSION))

$(TILE_RESULTS)/4_cts.odb: $(STAMPS)/tile_cts | $(TILE_RESULTS)/3_3_place_gp.def
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	head -4 $(TILE_REPORTS)/4_cts_repaired.rpt

# Global route with repair, detailed route and filler cells
TILE_ROUTE_INPUTS := $(STAMPS)/tile_cts flow/tile/route_layers.tcl

$(STAMPS)/tile_route: $(TILE_ROUTE_INPUTS) FORCE
	$(call stamp,$(TILE_ROUTE_INPUTS),$(TILE_FLOW) $(PNR_VERSION))

$(TILE_RESULTS)/5_route.odb: $(STAMPS)/tile_route | $(TILE_RESULTS)/4_cts.odb
	rm -f $(TILE_REPORTS)/congestion*.rpt
	$(TILE_FLOW) do-route

# Final database with its report, the DEF and GDS for sign-off, and a picture
#
# The DEF is the one that the final step writes from its database. The GDS gets the port
# shapes on the drawn datatype as well.
TILE_FINAL_INPUTS := $(STAMPS)/tile_route flow/tile/final_timing.tcl flow/tile/pin_shapes.py flow/tile/picture.tcl

$(STAMPS)/tile_final: $(TILE_FINAL_INPUTS) FORCE
	$(call stamp,$(TILE_FINAL_INPUTS),$(TILE_FLOW) $(PNR_VERSION))

build/tile/final.def: $(STAMPS)/tile_final | $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-finish do-gds
	cp $(TILE_RESULTS)/6_final.def $@

build/tile/final.gds: build/tile/final.def
	klayout -zz -r flow/tile/pin_shapes.py -rd input=$(TILE_RESULTS)/6_final.gds -rd output=$@

build/tile/tile.png: build/tile/final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 flow/tile/picture.tcl > build/tile/picture.log 2>&1 \
	  || (tail -20 build/tile/picture.log; exit 1)

# Views for the top
#
# The abstract and each corner's Liberty come from the final database and its extracted
# parasitics, in one session a corner, from the constraints without their driving cells.
TILE_VIEW_CORNERS := slow typical fast
TILE_VIEW_INPUTS := $(STAMPS)/tile_final constraints/tile_func.sdc flow/tile/views.tcl

$(STAMPS)/tile_views: $(TILE_VIEW_INPUTS) FORCE
	$(call stamp,$(TILE_VIEW_INPUTS),$(RUN_LAYOUT_TCL) $(TILE_VIEW_CORNERS) $(PNR_VERSION))

$(TILE_VIEWS)/tile.lef: $(STAMPS)/tile_views build/tile/final.gds
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' constraints/tile_func.sdc > $(@D)/tile_views.sdc
	for corner in $(TILE_VIEW_CORNERS); do \
	  VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_SDC=$(@D)/tile_views.sdc \
	    VIEW_CORNER=$$corner VIEW_DIR=$(@D) $(RUN_LAYOUT_TCL) flow/tile/views.tcl > $(@D)/tile_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/tile_$$corner.log; exit 1; }; \
	done
	cp build/tile/final.gds $(@D)/tile.gds

$(TILE_VIEWS)/tile.gds $(addprefix $(TILE_VIEWS)/tile_,$(addsuffix .lib,$(TILE_VIEW_CORNERS))): $(TILE_VIEWS)/tile.lef

# Sign-off of the whole tile, into build/signoff/tile
tile-signoff: final-tile views-tile
	signoff run signoff/tile.toml -j 4
