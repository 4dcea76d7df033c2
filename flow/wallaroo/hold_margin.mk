# Hold margin of the clock tree step: the estimate's hold slack at FF against sign-off's
#
# Each end's slack after the clock tree step, on the placement's estimate, is compared with
# its slack on sign-off's parasitics of the routed layout. MARGIN_BUILD may point at another
# build, for example make hold-margin MARGIN_BUILD=/var/cache/wallaroo/rel13/build.

MARGIN_BUILD ?= build
MARGIN_OUT ?= build/hold_margin
MARGIN_AIM ?= 5
MARGIN_QUANTILE ?= 0.98
MARGIN_LIBS = $(call corner_libs,FF) $(MARGIN_BUILD)/tile/views/tile_fast.lib
MARGIN_LEFS = $(TECH_LEF_FILE) $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(MARGIN_BUILD)/tile/views/tile.lef
MARGIN_SIGNOFF = $(MARGIN_BUILD)/signoff/wallaroo

.PHONY: hold-margin hold-margin-fault

define hold_margin_session
MARGIN_SOURCE=$(1) MARGIN_LIBS="$(MARGIN_LIBS)" MARGIN_LEFS="$(MARGIN_LEFS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  MARGIN_DB=$(MARGIN_BUILD)/wallaroo_pnr/results/asap7/wallaroo/base/4_cts.odb \
  MARGIN_DEF=$(MARGIN_SIGNOFF)/layout/final.def MARGIN_SPEF=$(MARGIN_SIGNOFF)/parasitics/FF.spef \
  MARGIN_SDC=constraints/wallaroo_func.sdc MARGIN_OUT=$(2).txt \
  $(RUN_LAYOUT_TCL) flow/wallaroo/hold_margin.tcl > $(2).log 2>&1 \
  || { grep -h '^hold margin: FAIL' $(2).log || echo 'hold margin: FAIL, see $(2).log'; exit 1; }
endef

hold-margin:
	mkdir -p $(MARGIN_OUT)
	$(call hold_margin_session,estimate,$(MARGIN_OUT)/estimate)
	$(call hold_margin_session,signoff,$(MARGIN_OUT)/signoff)
	python3 flow/wallaroo/hold_margin.py --estimate $(MARGIN_OUT)/estimate.txt --signoff $(MARGIN_OUT)/signoff.txt \
	  --aim $(MARGIN_AIM) --quantile $(MARGIN_QUANTILE) --report $(MARGIN_OUT)/margin.txt
	cat $(MARGIN_OUT)/margin.txt
