# Functional ECO of the routed top: the released layout takes on the working tree's netlist
#
# The patch holds the fan-in cones of every register whose next state differs between the
# released netlist and the new one, and of the registers that are new. Each step of eco.tcl
# runs in a session of its own, from the database that the step before it saved, with a stamp
# that takes in the stamp of the step before. The flow's final stage then runs on the result as
# on any routed layout (FLOW_VARIANT eco), and gives the final DEF and the merged GDS.

ECO_RESULTS := $(WALLAROO_WORK)/results/asap7/wallaroo/eco
ECO_REPORTS := $(WALLAROO_WORK)/reports/asap7/wallaroo/eco
ECO_LOGS := $(WALLAROO_WORK)/logs/asap7/wallaroo/eco
ECO_FLOW := $(WALLAROO_FLOW) FLOW_VARIANT=eco
ECO_PATCH := $(ECO_RESULTS)/eco_patch.tcl

.PHONY: eco-patch eco-netlist eco-place eco-scan eco-repair eco-route eco-rc-repair eco-reroute eco-fill final-top

eco-patch: $(ECO_PATCH)
eco-netlist: $(ECO_RESULTS)/eco_1_netlist.odb
eco-place: $(ECO_RESULTS)/eco_2_place.odb
eco-scan: $(ECO_RESULTS)/eco_3_scan.odb
eco-repair: $(ECO_RESULTS)/eco_4_repair.odb
eco-route: $(ECO_RESULTS)/eco_5_route.odb
eco-rc-repair: $(ECO_RESULTS)/eco_6_rc_repair.odb
eco-reroute: $(ECO_RESULTS)/eco_7_reroute.odb
eco-fill: $(ECO_RESULTS)/6_1_fill.odb
final-top: build/wallaroo/final.def build/wallaroo/final.gds build/wallaroo/wallaroo.png

# Patch
# Cones are compared by simulating both netlists over the same random patterns at the
# registers, ports and macro pins, since synthesis maps unchanged logic differently too.
ECO_PATCH_INPUTS := $(WALLAROO_BASE)/synth.v build/wallaroo/synth.v flow/wallaroo/eco_patch.py $(TILE_VIEWS_DIR)/tile.lef
ECO_PATCH_RUN = python3 flow/wallaroo/eco_patch.py --old $(WALLAROO_BASE)/synth.v --new build/wallaroo/synth.v \
  $(addprefix --lef ,$(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_VIEWS_DIR)/tile.lef) \
  $(addprefix --liberty ,$(SLOW_LIBS)) --output $(ECO_PATCH) --report $(ECO_RESULTS)/eco_patch.rpt

$(STAMPS)/eco_patch: $(ECO_PATCH_INPUTS) FORCE
	$(call stamp,$(ECO_PATCH_INPUTS),$(ECO_PATCH_RUN))

# The new netlist is kept beside the patch as the netlist of this layout, under the flow's name.
$(ECO_PATCH): $(STAMPS)/eco_patch
	mkdir -p $(@D)
	$(ECO_PATCH_RUN)
	cp build/wallaroo/synth.v $(ECO_RESULTS)/1_2_yosys.v

# Start: the routed top of release 1.0.1, as its final stage saved it
$(ECO_RESULTS)/eco_0_start.odb: $(WALLAROO_BASE)/final.def
	mkdir -p $(@D)
	cp $(WALLAROO_RESULTS)/6_final.odb $@

# Steps
# $(call eco_step,STEP,INPUT DATABASE,STAMP BEFORE,OUTPUT DATABASE)
ECO_SETTINGS = $(ECO_FLOW) $(PNR_VERSION)

define eco_step
$(STAMPS)/eco_$(1): $(3) $(STAMPS)/eco_patch flow/wallaroo/eco.tcl FORCE
	$$(call stamp,$(3) $(STAMPS)/eco_patch flow/wallaroo/eco.tcl,$$(ECO_SETTINGS))

$(ECO_RESULTS)/$(4).odb: $(STAMPS)/eco_$(1) $(ECO_PATCH) | $(ECO_RESULTS)/$(2).odb
	ECO_STEP=$(1) ECO_INPUT=$(abspath $(ECO_RESULTS)/$(2).odb) ECO_OUTPUT=$(abspath $(ECO_RESULTS)/$(4).odb) \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) WALLAROO_SDC=$(abspath constraints/wallaroo_func.sdc) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/wallaroo/eco.tcl) RUN_LOG_NAME_STEM=$(4) > /dev/null \
	  || { tail -30 $(ECO_LOGS)/$(4).log; exit 1; }
	cat $(ECO_RESULTS)/$(4).rpt
endef

$(eval $(call eco_step,netlist,eco_0_start,$(STAMPS)/top_final,eco_1_netlist))
$(eval $(call eco_step,place,eco_1_netlist,$(STAMPS)/eco_netlist,eco_2_place))
$(eval $(call eco_step,scan,eco_2_place,$(STAMPS)/eco_place,eco_3_scan))
$(eval $(call eco_step,repair,eco_3_scan,$(STAMPS)/eco_scan,eco_4_repair))
$(eval $(call eco_step,route,eco_4_repair,$(STAMPS)/eco_repair,eco_5_route))
$(eval $(call eco_step,rc_repair,eco_5_route,$(STAMPS)/eco_route,eco_6_rc_repair))
$(eval $(call eco_step,reroute,eco_6_rc_repair,$(STAMPS)/eco_rc_repair,eco_7_reroute))
$(eval $(call eco_step,fill,eco_7_reroute,$(STAMPS)/eco_reroute,6_1_fill))

# Final database, DEF and merged GDS from the flow's final stage, and a picture
build/wallaroo/final.def: $(STAMPS)/eco_fill | $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@
	head -12 $(ECO_REPORTS)/6_final_timing.rpt

build/wallaroo/final.gds: build/wallaroo/final.def
	cp $(ECO_RESULTS)/6_final.gds $@

build/wallaroo/wallaroo.png: build/wallaroo/final.def
	$(call layout_picture,$<,$@)
