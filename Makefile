# Wallaroo-ITU build

include tools/tools.mk
include tools/equiv.mk
include model/model.mk
-include tools/sim.mk
-include flow/tile/layout.mk
-include flow/wallaroo/layout.mk

.DEFAULT_GOAL := synth-tile

# Sources and clocks of each level, as its design file lists them for sign-off
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(1))
TILE_RTL := $(call design_files,designs/tile.json)
TOP_RTL := $(call design_files,design.json)

# Slow corner of the kit, RVT first, as the flow reads it
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(strip $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

# Stage stamps
#
# A stage depends on a stamp that holds one hash of its input files' contents and of its
# settings (the expanded recipe, the tool's version). The stamp is rewritten only when that
# hash changes, so a file saved again unchanged redoes nothing, and a changed setting redoes
# the stage. A stage's own dates decide nothing: delete its result to force it.
# $(call stamp,FILES,SETTINGS)
STAMPS := build/stamps

define stamp
$(shell mkdir -p $(@D))$(file >$@.settings,$(2))
@sha256sum $(1) $@.settings | sha256sum > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
#
# The tile is synthesized on its own, and keeps its inner stages for the equivalence check.
# The top keeps tile as a black box and each fakeram_256x128 as a macro.
.PHONY: synth-tile synth-top

synth-tile: build/tile/synth.v
synth-top: build/wallaroo/synth.v

TILE_SYNTH_INPUTS := $(TILE_RTL) constraints/tile_func.sdc tools/synth.tcl tools/synth_staged.tcl
TILE_SYNTH = $(call synthesize_staged,tile,build/tile,constraints/tile_func.sdc,,$(TILE_RTL))

$(STAMPS)/tile_synth: $(TILE_SYNTH_INPUTS) FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH) $(SYNTH_VERSION))

build/tile/synth.v: $(STAMPS)/tile_synth
	$(TILE_SYNTH)

TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/wallaroo_func.sdc tools/synth.tcl
TOP_SYNTH = $(call synthesize,wallaroo,build/wallaroo,constraints/wallaroo_func.sdc,tile fakeram_256x128,$(TOP_RTL))

$(STAMPS)/top_synth: $(TOP_SYNTH_INPUTS) FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH) $(SYNTH_VERSION))

build/wallaroo/synth.v: $(STAMPS)/top_synth
	$(TOP_SYNTH)

# Tile layout
#
# Each stage runs the flow's steps from the database that the stage before it saved.
# The flow's own targets would start again from synthesis, whose inputs they also track.
# The placement stamp takes in the floorplan's, so a new floorplan redoes placement too.
TILE_CONFIG := flow/tile/config.mk
TILE_RESULTS := build/tile/results/asap7/tile/base
TILE_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(CURDIR)/build/tile $(PNR_FLOW_VARS)

.PHONY: floorplan-tile place-tile

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_RESULTS)/3_3_place_gp.def

TILE_FLOORPLAN_INPUTS := build/tile/synth.v constraints/tile_func.sdc $(TILE_CONFIG) \
  flow/tile/scan_swap.tcl flow/tile/columns.tcl flow/tile/pdn.tcl flow/tile/pins.tcl

$(STAMPS)/tile_floorplan: $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TILE_FLOORPLAN_INPUTS),$(TILE_FLOW) $(PNR_VERSION))

$(TILE_RESULTS)/2_floorplan.odb: $(STAMPS)/tile_floorplan
	mkdir -p $(@D)
	cp build/tile/synth.v $(@D)/1_2_yosys.v
	cp constraints/tile_func.sdc $(@D)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan

TILE_PLACE_INPUTS := $(STAMPS)/tile_floorplan $(TILE_CONFIG) flow/tile/scan_stitch.tcl flow/tile/place_report.tcl

$(STAMPS)/tile_place: $(TILE_PLACE_INPUTS) FORCE
	$(call stamp,$(TILE_PLACE_INPUTS),$(TILE_FLOW) $(PNR_VERSION))

$(TILE_RESULTS)/3_3_place_gp.def: $(STAMPS)/tile_place | $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Own floorplan and scan checks on the placed tile
.PHONY: check-floorplan

CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan: $(TILE_RESULTS)/3_3_place_gp.def
	python3 scripts/check_floorplan.py --def $< --config $(TILE_CONFIG) $(addprefix --lef ,$(CELL_LEFS))

# Constraints, macros, placement and supply of the placed tile, in each mode
.PHONY: check-layout-tile check-layout-fault

LAYOUT_CHECKS := build/ci/layout
TILE_MODES := func shift
layout_check = LAYOUT_DB=$(TILE_RESULTS)/3_3_place_gp.odb LAYOUT_SDC=$(1) LAYOUT_LIBS="$(SLOW_LIBS)" \
  $(RUN_LAYOUT_TCL) signoff/scripts/layout_check.tcl > $(2) 2>&1

check-layout-tile: $(TILE_RESULTS)/3_3_place_gp.def
	mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	for mode in $(TILE_MODES); do \
	  log=$(LAYOUT_CHECKS)/tile_$$mode.log; \
	  $(call layout_check,constraints/tile_$$mode.sdc,$$log) || status=1; \
	  grep '^layout check' $$log || tail -20 $$log; \
	  grep -q '^layout check: PASS' $$log || status=1; \
	done; \
	exit $$status

# The check must fail on each of these copies of the functional constraints, and for the
# fault planted in it: a misspelt port, and scan outputs left without an output delay.
LAYOUT_FAULTS := $(LAYOUT_CHECKS)/faults

define expect_layout_fault
sed -e $(2) constraints/tile_func.sdc > $(LAYOUT_FAULTS)/$(1).sdc
! cmp -s constraints/tile_func.sdc $(LAYOUT_FAULTS)/$(1).sdc
$(call layout_check,$(LAYOUT_FAULTS)/$(1).sdc,$(LAYOUT_FAULTS)/$(1).log); status=$$?; \
  grep '^layout check: $(3)' $(LAYOUT_FAULTS)/$(1).log; \
  if [ $$status -ne 0 ] && grep -q '^layout check: $(3).*$(4)' $(LAYOUT_FAULTS)/$(1).log; then \
    echo "layout check: fault $(1) found"; \
  else \
    echo "layout check: fault $(1) missed (exit $$status)"; exit 1; \
  fi
endef

check-layout-fault: $(TILE_RESULTS)/3_3_place_gp.def
	mkdir -p $(LAYOUT_FAULTS)
	$(call expect_layout_fault,misspelt_port,'s/feed_valid/feed_valdi/',sdc,feed_valdi)
	$(call expect_layout_fault,no_scan_out_delay,'/scan_out/d',setup,unconstrained)

# Equivalence of the placed tile with its RTL
#
# The netlist comes from the placed database, after scan stitching and the repair in global
# placement, without taps. Scan outputs are driven only once the chains are stitched, so they
# are taken off both sides, and the checker holds scan_en low. It refuses paths through a
# symbolic link, which build may be.
.PHONY: equiv-tile equiv-tile-fault

PLACED_NETLISTS := build/ci/netlist
PLACED_TILE := $(PLACED_NETLISTS)/tile_placed_no_scan_out.v
EQUIV_DIR := $(shell realpath -m build)/ci/equiv
prove_tile = $(call prove_layout,tile,$(EQUIV_DIR)/$(1),$(2),build/tile/stages,\
  $(call design_clocks,designs/tile.json),scan_out,$(SLOW_LIBS),$(TILE_RTL),$(3))

$(PLACED_TILE): $(TILE_RESULTS)/3_3_place_gp.def
	mkdir -p $(@D)
	NETLIST_DB=$(TILE_RESULTS)/3_3_place_gp.odb NETLIST_REMOVED_PORTS=scan_out \
	  NETLIST_FILE=$(PLACED_NETLISTS)/tile_placed.v NETLIST_TRIMMED_FILE=$@ \
	  $(RUN_LAYOUT_TCL) signoff/scripts/placed_netlist.tcl > $(PLACED_NETLISTS)/tile.log 2>&1 \
	  || (tail -20 $(PLACED_NETLISTS)/tile.log; exit 1)

equiv-tile: $(PLACED_TILE) build/tile/synth.v
	$(call prove_tile,tile,$<)

# The same proof must find a difference once the first AND2x2 of the netlist is made an OR2x2.
equiv-tile-fault: $(PLACED_TILE) build/tile/synth.v
	sed -e '0,/AND2x2_ASAP7_75t_/s//OR2x2_ASAP7_75t_/' $< > $(PLACED_NETLISTS)/tile_fault.v
	! cmp -s $< $(PLACED_NETLISTS)/tile_fault.v
	$(call prove_tile,tile_fault,$(PLACED_NETLISTS)/tile_fault.v,1)

# Early sign-off: constraints and taps, on the placed tile and the synthesized top
.PHONY: early early-tile early-top

early: early-tile early-top

early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	signoff run signoff/tile.toml --early $<

early-top: build/wallaroo/synth.v
	signoff run signoff/wallaroo.toml --early $<

# Landing checks
#
# Every step runs even after one fails, and the run fails if any did. A step's output goes to
# build/ci/STEP.log as well, and steps.txt gets its result and wall time. Checks join the
# sign-off steps through CI_SIGNOFF_CHECKS.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-model ci-signoff-top ci-signoff-tile place-tile check-layout-tile check-layout-fault \
  equiv-tile equiv-tile-fault early-tile early-top check-floorplan
CI_LOGS := build/ci
MODEL_FRESH := $(CI_LOGS)/model/cases

.PHONY: ci ci-model ci-signoff-top ci-signoff-tile

# The committed cases must be exactly what the generator writes now. The self-check runs on
# the fresh copy, so that tests/cases is never rewritten in place.
ci-model:
	rm -rf $(MODEL_FRESH)
	$(MAKE) --no-print-directory model-check MODEL_CASES=$(MODEL_FRESH)
	diff -r -q tests/cases $(MODEL_FRESH)

ci-signoff-top:
	signoff run signoff/wallaroo.toml --only $(CI_SIGNOFF_CHECKS)

ci-signoff-tile:
	signoff run signoff/tile.toml --only $(CI_SIGNOFF_CHECKS)

ci:
	@mkdir -p $(CI_LOGS)
	@printf '%-20s %-6s %s\n' step result seconds > $(CI_LOGS)/steps.txt
	@for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$step; echo $$? > $(CI_LOGS)/$$step.status; } 2>&1 | tee $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status)" = 0 ]; then result=pass; else result=FAIL; fi; \
	  printf '%-20s %-6s %d\n' $$step $$result $$(($$(date +%s) - start)) >> $(CI_LOGS)/steps.txt; \
	done
	@echo "==== summary"
	@cat $(CI_LOGS)/steps.txt
	@passed=$$(grep -c ' pass ' $(CI_LOGS)/steps.txt); failed=$$(grep -c ' FAIL ' $(CI_LOGS)/steps.txt); \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]
