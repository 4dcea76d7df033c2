# Wallaroo-ITU build

include tools/tools.mk

# Sources of each level, as its design file lists them for sign-off
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/tile.json)
TOP_RTL := $(call design_files,design.json)

# Synthesis
#
# The tile is synthesized on its own. The top keeps tile as a black box and each
# fakeram_256x128 as a macro.
.PHONY: synth-tile synth-top

synth-tile: build/tile/synth.v
synth-top: build/wallaroo/synth.v

build/tile/synth.v: $(TILE_RTL) designs/tile.json constraints/tile_func.sdc tools/synth.tcl
	$(call synthesize,tile,build/tile,constraints/tile_func.sdc,,$(TILE_RTL))

build/wallaroo/synth.v: $(TOP_RTL) design.json constraints/wallaroo_func.sdc tools/synth.tcl
	$(call synthesize,wallaroo,build/wallaroo,constraints/wallaroo_func.sdc,tile fakeram_256x128,$(TOP_RTL))

# Tile layout
#
# Each stage runs the flow's steps from the database that the stage before it saved.
# The flow's own targets would start again from synthesis, whose inputs they also track.
TILE_CONFIG := flow/tile/config.mk
TILE_RESULTS := build/tile/results/asap7/tile/base
TILE_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(CURDIR)/build/tile $(PNR_FLOW_VARS)

.PHONY: floorplan-tile place-tile

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_RESULTS)/3_3_place_gp.def

$(TILE_RESULTS)/1_2_yosys.v: build/tile/synth.v
	mkdir -p $(@D)
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: constraints/tile_func.sdc
	mkdir -p $(@D)
	cp $< $@

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc $(TILE_CONFIG) \
    flow/tile/scan_swap.tcl flow/tile/columns.tcl flow/tile/pdn.tcl flow/tile/pins.tcl
	$(TILE_FLOW) do-1_synth do-floorplan

$(TILE_RESULTS)/3_3_place_gp.def: $(TILE_RESULTS)/2_floorplan.odb \
    flow/tile/scan_stitch.tcl flow/tile/place_report.tcl
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Own floorplan and scan checks on the placed tile
.PHONY: check-floorplan

CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan: $(TILE_RESULTS)/3_3_place_gp.def
	python3 scripts/check_floorplan.py --def $< --config $(TILE_CONFIG) $(addprefix --lef ,$(CELL_LEFS))

# Early sign-off: constraints and taps, on the placed tile and the synthesized top
.PHONY: early early-tile early-top

early: early-tile early-top

early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	signoff run signoff/tile.toml --early $<

early-top: build/wallaroo/synth.v
	signoff run signoff/wallaroo.toml --early $<
