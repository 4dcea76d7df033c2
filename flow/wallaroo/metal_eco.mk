# Release 1.5.1: the metal-only revision of release 1.5's routed top
#
# Release 1.5's routed top (layout-base15) is rewired by metal alone to this tree's RTL, in
# FLOW_VARIANT metal_eco: IDENT's revision moves between its tie cells, and the edits that the
# revision's settings give are made. The flow's final stage then writes the DEF and the merged
# GDS, which are the top's layout for sign-off and for the hand-off package. This tree's own
# top is laid out from its RTL only on request (final-top-rtl, layout.mk), as the start of a
# next base.
METAL_ECO_REVISION ?= 0x07
METAL_ECO_SETTINGS ?= flow/wallaroo/revision_1_5_1.tcl
METAL_ECO_INPUT := $(BASE15_BUILD)/wallaroo.odb
METAL_ECO_RESULTS := $(WALLAROO_WORK)/results/asap7/wallaroo/metal_eco
METAL_ECO_REPORTS := $(WALLAROO_WORK)/reports/asap7/wallaroo/metal_eco
METAL_ECO_LOGS := $(WALLAROO_WORK)/logs/asap7/wallaroo/metal_eco
METAL_ECO_FLOW = $(WALLAROO_FLOW) FLOW_VARIANT=metal_eco
TOP_FINAL_RESULTS := $(METAL_ECO_RESULTS)
SPARE_TOP_PLACED_DB := $(BASE15_BUILD)/wallaroo_placed.odb
SPARE_TOP_REVISION := 1.5.1
CENSUS_TOP_RESULTS ?= $(BASE15_RESULTS)
CENSUS_TOP_FINAL_RESULTS ?= $(METAL_ECO_RESULTS)
MASKS_MODE ?= metal-only
MASKS_BEFORE ?= $(BASE15_BUILD)/wallaroo.gds

.PHONY: final-top metal-eco metal-eco-fault

final-top: build/wallaroo/final.def build/wallaroo/final.gds build/wallaroo/wallaroo.png
metal-eco: final-top

METAL_ECO_INPUTS := build/wallaroo/synth.v $(METAL_ECO_INPUT) flow/wallaroo/metal_eco.tcl $(METAL_ECO_SETTINGS) \
  $(WALLAROO_CONFIG) $(TILE_VIEW_FILES) $(addprefix flow/wallaroo/,final_rc.tcl final_timing.tcl)

$(STAMPS)/top_revision: $(METAL_ECO_INPUTS) FORCE
	$(call stamp,$(METAL_ECO_INPUTS),$(METAL_ECO_FLOW) $(METAL_ECO_REVISION) $(PNR_VERSION))

metal_eco_run = ECO_INPUT=$(abspath $(METAL_ECO_INPUT)) ECO_OUTPUT=$(abspath $(1)) \
  WALLAROO_SDC=$(abspath constraints/wallaroo_func11.sdc) METAL_ECO_REVISION=$(METAL_ECO_REVISION) \
  METAL_ECO_SETTINGS=$(abspath $(or $(4),$(METAL_ECO_SETTINGS))) METAL_ECO_PLANT_MOVE='$(2)' \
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

# The script's own checks must stop a revision that moves a cell (here the first revision tie
# cell, moved by its width), a load move from a register with no scan link on its output (a
# result register of collect) and one from a register with a buffer among its loads (a beat
# register of dispatch). The planted settings are written to the faults' folder.
METAL_ECO_FAULT := build/metal_eco_fault

# $(call expect_eco_fault,NAME,PLANTED MOVE,SETTINGS,MESSAGE)
# $(call metal_eco_run,OUTPUT,PLANTED MOVE,LOG STEM[,SETTINGS])
define expect_eco_fault
@$(call metal_eco_run,$(METAL_ECO_FAULT)/$(1).odb,$(2),metal_eco_fault_$(1),$(3)) \
  > $(METAL_ECO_FAULT)/$(1).log 2>&1; status=$$?; \
  grep -F '$(4)' $(METAL_ECO_LOGS)/metal_eco_fault_$(1).log | head -1; \
  if [ $$status -ne 0 ] && [ ! -e $(METAL_ECO_FAULT)/$(1).odb ] \
      && grep -qF '$(4)' $(METAL_ECO_LOGS)/metal_eco_fault_$(1).log; then \
    echo "metal-eco-fault: fault $(1) found"; \
  else \
    echo "metal-eco-fault: fault $(1) missed (exit $$status)"; exit 1; \
  fi
endef

metal-eco-fault: build/wallaroo/synth.v $(METAL_ECO_INPUT)
	rm -rf $(METAL_ECO_FAULT)
	mkdir -p $(METAL_ECO_FAULT) $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	$(call expect_eco_fault,moved,u_regs.u_revision.g_bit[0].u_bit.u_high,$(METAL_ECO_SETTINGS),metal eco: 1 cells changed or moved)
	printf 'set moved_loads {\n  %s %s\n}\n' 'u_collect.head_data[6]$$_DFF_P_' 'u_ingress.ray_accepted$$_SDFF_PP0_' > $(METAL_ECO_FAULT)/no_link.tcl
	$(call expect_eco_fault,no_link,,$(METAL_ECO_FAULT)/no_link.tcl,has 0 scan links and)
	printf 'set moved_loads {\n  %s %s\n}\n' 'u_dispatch.beat[1]$$_DFFE_PP_' 'u_ingress.ray_accepted$$_SDFF_PP0_' > $(METAL_ECO_FAULT)/buffer.tcl
	$(call expect_eco_fault,buffer,,$(METAL_ECO_FAULT)/buffer.tcl,has loads that are buffers or inverters)

