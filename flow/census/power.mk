# Power and area census of both levels, on the layouts and sign-off runs of a build folder
#
# CENSUS_BUILD names the build folder to read (default build), for example
# make power-census CENSUS_BUILD=/var/cache/wallaroo/rel13/build. Nothing there is written.

CENSUS_BUILD ?= build
POWER_CENSUS ?= build/census/power
CENSUS_NET_UM := 20
CENSUS_SLACK_MARGIN := 30

# The top's stage databases may come from another build than its final one: a metal-only
# revision keeps its base's stages up to routing and has a final database of its own
# (metal_eco.mk sets both folders). Reading another build, set them too.
CENSUS_TOP_RESULTS ?= $(CENSUS_BUILD)/wallaroo_pnr/results/asap7/wallaroo/base
CENSUS_TOP_FINAL_RESULTS ?= $(CENSUS_TOP_RESULTS)
census_results = $(if $(filter tile,$(1)),$(CENSUS_BUILD)/tile/results/asap7/tile/base,$(CENSUS_TOP_RESULTS))
census_final = $(if $(filter tile,$(1)),$(CENSUS_BUILD)/tile/results/asap7/tile/base,$(CENSUS_TOP_FINAL_RESULTS))/6_final.odb

# The mode in which sign-off judged power, so that the split sums to its figure: the power mode
# of this tree's configurations. A build of release 1.4 or older needs CENSUS_MODE_tile=func and
# CENSUS_MODE_wallaroo=func.
CENSUS_MODE_tile ?= $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["mode"])' signoff/tile.toml)
CENSUS_MODE_wallaroo ?= $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["mode"])' signoff/wallaroo.toml)
census_sdc = constraints/$(1)_$(CENSUS_MODE_$(1)).sdc
census_tile_view = $(if $(filter wallaroo,$(1)),$(CENSUS_BUILD)/tile/views/tile_$(2).lib)
CENSUS_STAGES_tile := floorplan=2_floorplan place=3_place cts=4_cts grt=5_1_grt route=5_route final=6_final
CENSUS_STAGES_wallaroo := floorplan=2_floorplan place=3_place cts=4_cts grt=5_1_grt fill=5_4_route_before_hold \
  route=5_route final=6_final

.PHONY: power-census power-census-tile power-census-wallaroo power-census-fault

# $(call power_census_report,LEVEL,SIGN-OFF FOLDER,OUTPUT FOLDER,REPORT): the census on the sessions' outputs
define power_census_report
python3 flow/census/power_census.py --level $(1) --signoff $(2) --limits signoff/$(1).limits.toml \
  $(foreach stage,$(CENSUS_STAGES_$(1)),--stage $(firstword $(subst =, ,$(stage)))=$(3)/$(1)/stage_$(firstword $(subst =, ,$(stage))).tsv) \
  --split $(3)/$(1) --slack $(3)/$(1)/slack_SS.tsv --slack-margin $(CENSUS_SLACK_MARGIN) \
  $(addprefix --liberty ,$(filter-out %fakeram_256x128.lib,$(call corner_libs,TT))) \
  $(if $(filter wallaroo,$(1)),--tile-report $(CENSUS_BUILD)/signoff/tile/report.json) \
  --sram-log $(2)/activity/run.log --tsv $(4).tsv > $(4).txt; status=$$?; cat $(4).txt; [ $$status -eq 0 ]
endef

power-census: power-census-tile power-census-wallaroo

# $(call power_census,LEVEL,SIGN-OFF FOLDER,OUTPUT FOLDER)
define power_census
mkdir -p $(3)/$(1)
for stage in $(CENSUS_STAGES_$(1)); do \
  db=$(call census_results,$(1))/$${stage#*=}.odb; [ "$${stage#*=}" != 6_final ] || db=$(call census_final,$(1)); \
  CENSUS_DB=$$db CENSUS_OUT=$(3)/$(1)/stage_$${stage%%=*}.tsv \
    $(RUN_LAYOUT_TCL) flow/census/stage_cells.tcl > $(3)/$(1)/stage_$${stage%%=*}.log 2>&1 \
    || { tail -3 $(3)/$(1)/stage_$${stage%%=*}.log; exit 1; }; \
done
CENSUS_LIBS="$(call corner_libs,TT) $(call census_tile_view,$(1),typical)" CENSUS_DB=$(call census_final,$(1)) \
  CENSUS_SPEF=$(2)/parasitics/TT.spef CENSUS_SDC=$(call census_sdc,$(1)) CENSUS_ACTIVITY=$(2)/activity/activity.tcl \
  CENSUS_OUT=$(3)/$(1) CENSUS_NET_UM=$(CENSUS_NET_UM) \
  $(RUN_LAYOUT_TCL) flow/census/power_split.tcl > $(3)/$(1)/split.log 2>&1 \
  || { grep -v STA-1212 $(3)/$(1)/split.log | tail -3; exit 1; }
CENSUS_LIBS="$(call corner_libs,SS) $(call census_tile_view,$(1),slow)" CENSUS_DB=$(call census_final,$(1)) \
  CENSUS_SPEF=$(2)/parasitics/SS.spef CENSUS_SDC=$(call census_sdc,$(1)) CENSUS_OUT=$(3)/$(1)/slack_SS.tsv \
  $(RUN_LAYOUT_TCL) flow/census/slack_cells.tcl > $(3)/$(1)/slack_SS.log 2>&1 \
  || { grep -v STA-1212 $(3)/$(1)/slack_SS.log | tail -3; exit 1; }
grep '^slack cells' $(3)/$(1)/slack_SS.log
$(call power_census_report,$(1),$(2),$(3),$(3)/$(1))
endef

power-census-tile:
	$(call power_census,tile,$(CENSUS_BUILD)/signoff/tile,$(POWER_CENSUS))

power-census-wallaroo:
	$(call power_census,wallaroo,$(CENSUS_BUILD)/signoff/wallaroo,$(POWER_CENSUS))

# Two bad inputs, after power-census-wallaroo: sign-off's power figure 2% above what its table
# holds, and a line of the table cut short. The census must fail on each.
POWER_CENSUS_FAULTS := $(POWER_CENSUS)/faults

# $(call power_census_fault,NAME)
define power_census_fault
( $(call power_census_report,wallaroo,$(POWER_CENSUS_FAULTS)/$(1),$(POWER_CENSUS),$(POWER_CENSUS_FAULTS)/$(1)) ) > /dev/null; \
  status=$$?; grep '^power census: FAIL' $(POWER_CENSUS_FAULTS)/$(1).txt; \
  if [ $$status -ne 0 ] && grep -q '^power census: FAIL' $(POWER_CENSUS_FAULTS)/$(1).txt; then \
    echo "$(1): fault found"; else echo "$(1): fault missed (exit $$status)"; exit 1; fi
endef

power-census-fault:
	for fault in fault_total fault_cut_line; do \
	  rm -rf $(POWER_CENSUS_FAULTS)/$$fault; mkdir -p $(POWER_CENSUS_FAULTS)/$$fault/power; \
	  ln -s $(abspath $(CENSUS_BUILD)/signoff/wallaroo/activity) $(POWER_CENSUS_FAULTS)/$$fault/activity; \
	  cp $(CENSUS_BUILD)/signoff/wallaroo/report.json $(CENSUS_BUILD)/signoff/wallaroo/power/instances.tsv -t $(POWER_CENSUS_FAULTS)/$$fault; \
	  mv $(POWER_CENSUS_FAULTS)/$$fault/instances.tsv $(POWER_CENSUS_FAULTS)/$$fault/power/; \
	done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.02; \
	  json.dump(report, open(sys.argv[1], "w"))' $(POWER_CENSUS_FAULTS)/fault_total/report.json
	sed -i '1000s/\t[^\t]*$$//' $(POWER_CENSUS_FAULTS)/fault_cut_line/power/instances.tsv
	$(call power_census_fault,fault_total)
	$(call power_census_fault,fault_cut_line)
