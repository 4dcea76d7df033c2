# Release 1.2.1: the metal-only revision of release 1.2's routed top
#
# Release 1.2's routed top (layout-base12) is rewired by metal alone to this tree's RTL, in
# FLOW_VARIANT metal_eco: IDENT's revision moves between its tie cells, and spare buffers go
# in front of the tiles' clock pins as the revision's settings say. The flow's final stage
# then writes the DEF and the merged GDS, which are the top's layout for sign-off and for the
# hand-off package.

# Layouts of release 1.2
#
# Release 1.2.1 is a metal-only revision of release 1.2's routed top, and the revision's frozen
# check holds it to that top. Release 1.2's whole tree, at BASE12_COMMIT, is built in
# build/base12/source the same way as release 1.0.1's (layout-base). Its final top database is the revision's
# starting point, and its tile must equal the tile that this tree builds.
BASE12_COMMIT := 2d87210
BASE12_BUILD := build/base12
BASE12_SOURCE := $(BASE12_BUILD)/source
BASE12_ID := $(shell git rev-parse --verify --quiet '$(BASE12_COMMIT)^{commit}' 2>/dev/null)
BASE12_RESULTS := $(BASE12_SOURCE)/build/wallaroo_pnr/results/asap7/wallaroo/base
BASE12_FILES := tile.def wallaroo.def wallaroo.gds wallaroo.odb wallaroo_placed.odb bumps.toml

.PHONY: layout-base12

layout-base12: $(addprefix $(BASE12_BUILD)/,$(BASE12_FILES))

$(STAMPS)/base12_source: FORCE
	@test -n "$(BASE12_ID)" || { echo "base layouts: commit $(BASE12_COMMIT) (BASE12_COMMIT) is not in this clone"; exit 1; }
	$(call stamp,,$(BASE12_COMMIT) $(BASE12_ID))

$(BASE12_SOURCE)/Makefile: $(STAMPS)/base12_source
	rm -rf $(BASE12_SOURCE)
	mkdir -p $(BASE12_SOURCE)
	git archive $(BASE12_ID) | tar -x -m -C $(BASE12_SOURCE)

$(addprefix $(BASE12_BUILD)/,$(BASE12_FILES)) &: $(BASE12_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(BASE12_SOURCE) layout-tile layout-top > $(BASE12_BUILD)/layout.log 2>&1 \
	  || { tail -30 $(BASE12_BUILD)/layout.log; exit 1; }
	cp $(BASE12_SOURCE)/build/tile/final.def $(BASE12_BUILD)/tile.def
	cp $(BASE12_SOURCE)/build/wallaroo/final.def $(BASE12_BUILD)/wallaroo.def
	cp $(BASE12_SOURCE)/build/wallaroo/final.gds $(BASE12_BUILD)/wallaroo.gds
	cp $(BASE12_RESULTS)/6_final.odb $(BASE12_BUILD)/wallaroo.odb
	cp $(BASE12_RESULTS)/3_3_place_gp.odb $(BASE12_BUILD)/wallaroo_placed.odb
	cp $(BASE12_RESULTS)/bumps.toml $(BASE12_BUILD)/bumps.toml
	sha256sum $(BASE12_BUILD)/tile.def $(BASE12_BUILD)/wallaroo.def
# Revision of the top
METAL_ECO_REVISION ?= 0x03
METAL_ECO_SETTINGS ?= flow/wallaroo/revision_1_2_1.tcl
METAL_ECO_INPUT := $(BASE12_BUILD)/wallaroo.odb
METAL_ECO_RESULTS := $(WALLAROO_WORK)/results/asap7/wallaroo/metal_eco
METAL_ECO_REPORTS := $(WALLAROO_WORK)/reports/asap7/wallaroo/metal_eco
METAL_ECO_LOGS := $(WALLAROO_WORK)/logs/asap7/wallaroo/metal_eco
METAL_ECO_FLOW = $(WALLAROO_FLOW) FLOW_VARIANT=metal_eco
TOP_FINAL_RESULTS := $(METAL_ECO_RESULTS)

.PHONY: final-top metal-eco metal-eco-fault

final-top: build/wallaroo/final.def build/wallaroo/final.gds build/wallaroo/wallaroo.png
metal-eco: final-top

METAL_ECO_INPUTS := build/wallaroo/synth.v $(METAL_ECO_INPUT) flow/wallaroo/metal_eco.tcl $(METAL_ECO_SETTINGS) \
  $(WALLAROO_CONFIG) $(TILE_VIEW_FILES) $(addprefix flow/wallaroo/,final_rc.tcl final_timing.tcl)

$(STAMPS)/top_revision: $(METAL_ECO_INPUTS) FORCE
	$(call stamp,$(METAL_ECO_INPUTS),$(METAL_ECO_FLOW) $(METAL_ECO_REVISION) $(PNR_VERSION))

metal_eco_run = ECO_INPUT=$(abspath $(METAL_ECO_INPUT)) ECO_OUTPUT=$(abspath $(1)) \
  WALLAROO_SDC=$(abspath constraints/wallaroo_func.sdc) METAL_ECO_REVISION=$(METAL_ECO_REVISION) \
  METAL_ECO_SETTINGS=$(abspath $(METAL_ECO_SETTINGS)) METAL_ECO_PLANT_MOVE='$(2)' \
  $(METAL_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/wallaroo/metal_eco.tcl) RUN_LOG_NAME_STEM=$(3)

$(METAL_ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/top_revision
	mkdir -p $(@D) $(METAL_ECO_REPORTS) $(METAL_ECO_LOGS)
	cp build/wallaroo/synth.v $(@D)/1_2_yosys.v
	$(call metal_eco_run,$@,,metal_eco) > /dev/null || { tail -30 $(METAL_ECO_LOGS)/metal_eco.log; exit 1; }
	cat $(@D)/6_1_fill.rpt

build/wallaroo/final.def: $(METAL_ECO_RESULTS)/6_1_fill.odb
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	$(METAL_ECO_FLOW) do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_final.def $@
	head -12 $(METAL_ECO_REPORTS)/6_final_timing.rpt

build/wallaroo/final.gds: build/wallaroo/final.def
	cp $(METAL_ECO_RESULTS)/6_final.gds $@

# The script's own check must stop a revision that moves a cell: here the first revision tie
# cell is moved by its width, into a folder of its own.
METAL_ECO_FAULT := build/metal_eco_fault

metal-eco-fault: build/wallaroo/synth.v $(METAL_ECO_INPUT)
	mkdir -p $(METAL_ECO_FAULT) $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	$(call metal_eco_run,$(METAL_ECO_FAULT)/moved.odb,u_regs.u_revision.g_bit[0].u_bit.u_high,metal_eco_fault) \
	  > $(METAL_ECO_FAULT)/run.log 2>&1; status=$$?; \
	  grep 'metal eco: 1 cells changed or moved' $(METAL_ECO_LOGS)/metal_eco_fault.log; \
	  if [ $$status -ne 0 ] && [ ! -e $(METAL_ECO_FAULT)/moved.odb ] \
	      && grep -q 'metal eco: 1 cells changed or moved' $(METAL_ECO_LOGS)/metal_eco_fault.log; then \
	    echo "metal-eco-fault: fault found"; \
	  else \
	    echo "metal-eco-fault: fault missed (exit $$status)"; exit 1; \
	  fi

# Budget of the tiles' clock delay
# One session a corner on the routed 1.2 top and the parasitics of its sign-off run
# (BUDGET_PARASITICS holds SS.spef and FF.spef), for each option of spare chains.
BUDGET_DB ?= $(BASE12_BUILD)/wallaroo.odb
BUDGET_PARASITICS ?= build/signoff/wallaroo/parasitics
BUDGET_TILE_VIEWS ?= $(BASE12_SOURCE)/build/tile/views
BUDGET_OUT := build/clock_budget
BUDGET_OPTIONS ?= flow/wallaroo/clock_budget_options.tcl
budget_view = $(if $(filter SS,$(1)),slow,fast)

.PHONY: clock-budget

clock-budget: $(BUDGET_DB) $(BUDGET_OPTIONS)
	mkdir -p $(BUDGET_OUT)
	@status=0; for corner in SS FF; do \
	  view=$$(test $$corner = SS && echo slow || echo fast); \
	  BUDGET_DB=$(BUDGET_DB) BUDGET_SPEF=$(BUDGET_PARASITICS)/$$corner.spef BUDGET_CORNER=$$corner \
	    BUDGET_SDC=constraints/wallaroo_func.sdc BUDGET_OPTIONS="$$(cat $(BUDGET_OPTIONS) | grep -v '^#')" \
	    BUDGET_LIBS="$$(test $$corner = SS && echo '$(call corner_libs,SS)' || echo '$(call corner_libs,FF)') $(BUDGET_TILE_VIEWS)/tile_$$view.lib" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(RUN_LAYOUT_TCL) flow/wallaroo/clock_budget.tcl > $(BUDGET_OUT)/$$corner.log 2>&1 || status=1; \
	  grep '^clock budget' $(BUDGET_OUT)/$$corner.log || tail -20 $(BUDGET_OUT)/$$corner.log; \
	  grep -q "^clock budget: $$corner done" $(BUDGET_OUT)/$$corner.log || status=1; \
	done; exit $$status

# Slack of the registers fed from the input ports, with the hold buffers on their paths, on the
# revised top and the parasitics of a sign-off run of it (PATHS_PARASITICS)
PATHS_DB ?= $(METAL_ECO_RESULTS)/6_final.odb
PATHS_PARASITICS ?= build/signoff/wallaroo/parasitics
PATHS_PORTS ?= key_* ray_in_* result_ready
PATHS_OUT := build/port_paths

.PHONY: port-paths

port-paths:
	mkdir -p $(PATHS_OUT)
	@status=0; for run in SS:max FF:min; do \
	  corner=$${run%:*}; delay=$${run#*:}; view=$$(test $$corner = SS && echo slow || echo fast); \
	  PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_PARASITICS)/$$corner.spef PATHS_CORNER=$$corner PATHS_DELAY=$$delay \
	    PATHS_SDC=constraints/wallaroo_func.sdc PATHS_PORTS='$(PATHS_PORTS)' PATHS_OUTPUT=$(PATHS_OUT)/$$corner.csv \
	    PATHS_LIBS="$$(test $$corner = SS && echo '$(call corner_libs,SS)' || echo '$(call corner_libs,FF)') build/tile/views/tile_$$view.lib" \
	    $(RUN_LAYOUT_TCL) flow/wallaroo/port_paths.tcl > $(PATHS_OUT)/$$corner.log 2>&1 || status=1; \
	  grep '^port paths' $(PATHS_OUT)/$$corner.log || { tail -20 $(PATHS_OUT)/$$corner.log; status=1; }; \
	done; exit $$status
