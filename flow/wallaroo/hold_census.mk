# Census of the top's hold repair after routing
#
# The inputs default to this build folder. To read another build, point HOLD_CENSUS_BUILD at
# it, for example make hold-census HOLD_CENSUS_BUILD=/var/cache/wallaroo/rel12b/build.

HOLD_CENSUS_BUILD ?= build
HOLD_CENSUS_RESULTS ?= $(HOLD_CENSUS_BUILD)/wallaroo_pnr/results/asap7/wallaroo/base
HOLD_CENSUS_BEFORE ?= $(HOLD_CENSUS_RESULTS)/5_4_route_before_hold.odb
HOLD_CENSUS_AFTER ?= $(HOLD_CENSUS_RESULTS)/5_route.odb
HOLD_CENSUS_SIGNOFF ?= $(HOLD_CENSUS_BUILD)/signoff/wallaroo
HOLD_CENSUS_TILE_VIEWS ?= $(HOLD_CENSUS_BUILD)/tile/views
HOLD_CENSUS_OUT ?= build/hold_census
HOLD_CENSUS_MARGIN ?= 4
HOLD_CENSUS_CORNERS := SS FF

# Registers whose clock paths are traced, the latest of each group
HOLD_CENSUS_TRACE := u_ingress\.g_entry\[0\]\.key_q u_ingress\.g_entry\[1\]\.key_q u_ingress\.key_count \
  u_feeder\.g_stage\[9\]\. u_feeder\.g_stage\[10\]\.
HOLD_CENSUS_LEFS = $(TECH_LEF_FILE) $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(HOLD_CENSUS_TILE_VIEWS)/tile.lef
RCX_RULES_FILE := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: hold-census hold-census-report hold-census-fault hold-census-probe

hold_census_tile_lib = $(HOLD_CENSUS_TILE_VIEWS)/tile_$(if $(filter SS,$(1)),slow,fast).lib

# $(call hold_census_session,CORNER,NAME,DEF,SPEF)
define hold_census_session
CENSUS_CORNER=$(1) CENSUS_OUT=$(HOLD_CENSUS_OUT)/$(2)_$(1) CENSUS_HOLD_MARGIN=$(HOLD_CENSUS_MARGIN) \
  CENSUS_LIBS="$(call corner_libs,$(1))" CENSUS_TILE_LIB=$(call hold_census_tile_lib,$(1)) \
  CENSUS_LIBERTY_COPIES=$(abspath $(HOLD_CENSUS_SIGNOFF))/liberty CENSUS_SDC=constraints/wallaroo_func.sdc \
  CENSUS_LEFS="$(HOLD_CENSUS_LEFS)" CENSUS_DEF=$(3) CENSUS_SPEF=$(4) CENSUS_TRACE='$(HOLD_CENSUS_TRACE)' \
  openroad -no_splash -no_init -exit -threads 4 signoff/scripts/hold_census_clocks.tcl > $(HOLD_CENSUS_OUT)/$(2)_$(1).log 2>&1 \
  || { grep '^hold census' $(HOLD_CENSUS_OUT)/$(2)_$(1).log; tail -3 $(HOLD_CENSUS_OUT)/$(2)_$(1).log; exit 1; }
endef

# $(call hold_census_report,BEFORE_DEF,AFTER_DEF,REPORT,BUFFERS,LEFS)
define hold_census_report
python3 signoff/scripts/hold_census.py --before-def $(1) --after-def $(2) $(addprefix --lef ,$(5)) \
  --buffers $(4) $(foreach corner,$(HOLD_CENSUS_CORNERS),\
  --clocks $(corner)=$(HOLD_CENSUS_OUT)/final_$(corner) --before-hold $(corner)=$(HOLD_CENSUS_OUT)/before_$(corner).hold.rpt \
  --before-slacks $(corner)=$(HOLD_CENSUS_OUT)/before_$(corner).slacks.tsv \
  --after-slacks $(corner)=$(HOLD_CENSUS_OUT)/final_$(corner).slacks.tsv) \
  > $(3); status=$$?; cat $(3); [ $$status -eq 0 ]
endef

# $(call hold_census_fault,NAME,BEFORE_DEF,AFTER_DEF,LEFS): the census must fail on this input
define hold_census_fault
( $(call hold_census_report,$(2),$(3),$(HOLD_CENSUS_OUT)/$(1).txt,$(HOLD_CENSUS_OUT)/$(1).tsv,$(4)) ) > /dev/null; \
  status=$$?; grep '^hold census: FAIL' $(HOLD_CENSUS_OUT)/$(1).txt; \
  if [ $$status -ne 0 ] && grep -q '^hold census: FAIL' $(HOLD_CENSUS_OUT)/$(1).txt; then \
    echo "$(1): fault found"; else echo "$(1): fault missed (exit $$status)"; exit 1; fi
endef

# Each database gives a DEF, a netlist and parasitics extracted as sign-off extracts. The
# final layout is timed on sign-off's own parasitics, and the one before the repair on these.
hold-census:
	mkdir -p $(HOLD_CENSUS_OUT)
	for stage in before after; do \
	  database=$(HOLD_CENSUS_BEFORE); [ $$stage = after ] && database=$(HOLD_CENSUS_AFTER); \
	  CENSUS_DB=$$database CENSUS_OUT=$(HOLD_CENSUS_OUT)/$$stage CENSUS_RULES=$(RCX_RULES_FILE) \
	    $(RUN_LAYOUT_TCL) signoff/scripts/hold_census_extract.tcl > $(HOLD_CENSUS_OUT)/$${stage}_extract.log 2>&1 \
	    || { tail -5 $(HOLD_CENSUS_OUT)/$${stage}_extract.log; exit 1; }; \
	done
	$(call hold_census_session,SS,final,$(HOLD_CENSUS_SIGNOFF)/layout/final.def,$(HOLD_CENSUS_SIGNOFF)/parasitics/SS.spef)
	$(call hold_census_session,FF,final,$(HOLD_CENSUS_SIGNOFF)/layout/final.def,$(HOLD_CENSUS_SIGNOFF)/parasitics/FF.spef)
	$(call hold_census_session,SS,before,$(HOLD_CENSUS_OUT)/before.def,$(HOLD_CENSUS_OUT)/before.spef)
	$(call hold_census_session,FF,before,$(HOLD_CENSUS_OUT)/before.def,$(HOLD_CENSUS_OUT)/before.spef)
	$(MAKE) --no-print-directory hold-census-report

# The census alone, on the sessions' outputs
hold-census-report:
	$(call hold_census_report,$(HOLD_CENSUS_OUT)/before.def,$(HOLD_CENSUS_OUT)/after.def,$(HOLD_CENSUS_OUT)/census.txt,$(HOLD_CENSUS_OUT)/buffers.tsv,$(HOLD_CENSUS_LEFS))

# Two bad inputs, after hold-census: a cell that is no buffer planted in the layout after the
# repair, and the tile's LEF left out (pins that the census cannot place). A repair that adds
# no buffer is a result, not a fault, since the repair leaves ends that meet its margin alone.
hold-census-fault:
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)); \
	  text = re.sub(r"^COMPONENTS \d+ ;\n", f"COMPONENTS {count + 1} ;\n    - planted_cell AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;\n", text, count=1, flags=re.M); \
	  open(sys.argv[2], "w").write(text)' $(HOLD_CENSUS_OUT)/after.def $(HOLD_CENSUS_OUT)/after_planted.def
	$(call hold_census_fault,fault_not_buffer,$(HOLD_CENSUS_OUT)/before.def,$(HOLD_CENSUS_OUT)/after_planted.def,$(HOLD_CENSUS_LEFS))
	$(call hold_census_fault,fault_no_tile_lef,$(HOLD_CENSUS_OUT)/before.def,$(HOLD_CENSUS_OUT)/after.def,$(filter-out %/tile.lef,$(HOLD_CENSUS_LEFS)))

# The repair after routing, run again on the database before it with both corners, as the
# flow runs it, and counted by the census. HOLD_CENSUS_REPAIR_OPTIONS adds options to the
# repair. Run after hold-census.
HOLD_CENSUS_PROBE ?= probe
HOLD_CENSUS_REPAIR_OPTIONS ?=
HOLD_CENSUS_DONT_USE := $(shell sed -n '/^override export DONT_USE_CELLS/,/[^\\]$$/p' $(WALLAROO_CONFIG) \
  | sed 's/^override export DONT_USE_CELLS = //; s/\\$$//')

hold-census-probe:
	cut -f7 $(HOLD_CENSUS_OUT)/buffers.tsv | tr ' ' '\n' | grep -E '/(D|SI)$$' | sort -u \
	  > $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE)_pins.txt
	CENSUS_DB=$(HOLD_CENSUS_BEFORE) CENSUS_SPEF=$(HOLD_CENSUS_OUT)/before.spef \
	  CENSUS_SLOW_LIBS="$(call corner_libs,SS) $(call hold_census_tile_lib,SS)" \
	  CENSUS_FAST_LIBS="$(call corner_libs,FF) $(call hold_census_tile_lib,FF)" \
	  CENSUS_SDC=constraints/wallaroo_func.sdc CENSUS_PINS=$(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE)_pins.txt \
	  CENSUS_OUT=$(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE) CENSUS_DONT_USE="$(HOLD_CENSUS_DONT_USE)" \
	  CENSUS_HOLD_MARGIN=$(HOLD_CENSUS_MARGIN) CENSUS_SETUP_MARGIN=10 CENSUS_REPAIR_OPTIONS="$(HOLD_CENSUS_REPAIR_OPTIONS)" \
	  $(RUN_LAYOUT_TCL) signoff/scripts/hold_census_repair_probe.tcl > $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE).log 2>&1 \
	  || { tail -5 $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE).log; exit 1; }
	grep -h '^hold census\|RSZ-00[34][26]' $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE).log
	python3 signoff/scripts/hold_census.py --before-def $(HOLD_CENSUS_OUT)/before.def --after-def $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE).def \
	  $(addprefix --lef ,$(HOLD_CENSUS_LEFS)) --buffers $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE)_buffers.tsv \
	  > $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE).txt; status=$$?; cat $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE).txt; [ $$status -eq 0 ]
	python3 signoff/scripts/hold_census.py --before-def $(HOLD_CENSUS_OUT)/before.def --after-def $(HOLD_CENSUS_OUT)/after.def \
	  $(addprefix --lef ,$(HOLD_CENSUS_LEFS)) --buffers $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE)_view_buffers.tsv \
	  --margin $(HOLD_CENSUS_MARGIN) --repair-view $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE).before.fast.rpt \
	  > $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE)_view.txt; status=$$?; sed -n "/own view/,/^$$/p" $(HOLD_CENSUS_OUT)/$(HOLD_CENSUS_PROBE)_view.txt; \
	  [ $$status -eq 0 ]
