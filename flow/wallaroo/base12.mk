# Release 1.2's layouts from git, and the clock and port-path studies of runs r24 and r27

# Layouts of release 1.2
#
# Release 1.2's whole tree, at BASE12_COMMIT, is built in build/base12/source the same way as
# release 1.0.1's (layout-base). Its tile must equal the tile that this tree builds, and its
# top is release 1.2.1's starting point (layout-release121).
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
# routed top and the parasitics of a sign-off run of it (PATHS_PARASITICS)
PATHS_DB ?= $(WALLAROO_RESULTS)/6_final.odb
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
