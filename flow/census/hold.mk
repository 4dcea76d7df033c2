# Census of the hold buffers of the repair steps, for the top and the tile
#
# The inputs default to this build folder. To read another build, point CENSUS_BUILD at it,
# for example make cts-hold-census CENSUS_BUILD=/var/cache/wallaroo/rel13/build.

CENSUS_BUILD ?= build
CTS_HOLD_OUT ?= build/census/cts_hold
CTS_HOLD_MARGIN ?= 5
CTS_HOLD_PATHS ?= 4
CTS_HOLD_CORNER := FF

# The top's stages up to routing: a metal-only revision keeps its base's (metal_eco.mk).
CENSUS_TOP_RESULTS ?= $(CENSUS_BUILD)/wallaroo_pnr/results/asap7/wallaroo/base
cts_hold_results = $(if $(filter tile,$(1)),$(CENSUS_BUILD)/tile/results/asap7/tile/base,$(CENSUS_TOP_RESULTS))
cts_hold_signoff = $(CENSUS_BUILD)/signoff/$(1)

# Steps as NAME:BEFORE:AFTER stage databases
CTS_HOLD_STEPS_wallaroo := cts:3_place:4_cts route:5_4_route_before_hold:5_route
CTS_HOLD_STEPS_tile := cts:3_place:4_cts grt:4_cts:5_1_grt
cts_hold_stages = $(sort $(foreach step,$(CTS_HOLD_STEPS_$(1)),$(word 2,$(subst :, ,$(step))) $(word 3,$(subst :, ,$(step)))))
cts_hold_step_word = $(word $(2),$(subst :, ,$(1)))
cts_hold_step_options = $(foreach step,$(CTS_HOLD_STEPS_$(1)),--step $(call cts_hold_step_word,$(step),1)=$(CTS_HOLD_OUT)/stages/$(1)_$(call cts_hold_step_word,$(step),2).tsv$(comma)$(CTS_HOLD_OUT)/stages/$(1)_$(call cts_hold_step_word,$(step),3).tsv)
comma := ,

CTS_HOLD_CELL_LEFS = $(TECH_LEF_FILE) $(CELL_LEFS)
CTS_HOLD_LEFS_tile = $(CTS_HOLD_CELL_LEFS)
CTS_HOLD_LEFS_wallaroo = $(CTS_HOLD_CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(CENSUS_BUILD)/tile/views/tile.lef
CTS_HOLD_LIBS_tile = $(filter-out $(SRAM_LIB),$(call corner_libs,$(CTS_HOLD_CORNER)))
CTS_HOLD_LIBS_wallaroo = $(call corner_libs,$(CTS_HOLD_CORNER)) $(CENSUS_BUILD)/tile/views/tile_fast.lib
CTS_HOLD_SDC_tile := constraints/tile_func.sdc
CTS_HOLD_SDC_wallaroo := constraints/wallaroo_func.sdc

.PHONY: cts-hold-census cts-hold-census-wallaroo cts-hold-census-tile cts-hold-census-fault

cts-hold-census: cts-hold-census-wallaroo cts-hold-census-tile

cts_hold_fail = { grep -h '^cts hold census: FAIL' $(1) || echo 'cts hold census: FAIL, see $(1)'; exit 1; }

# $(call cts_hold_session,LEVEL,BUFFER_LIST,STEM)
define cts_hold_session
CENSUS_CORNER=$(CTS_HOLD_CORNER) CENSUS_OUT=$(3) CENSUS_BUFFERS=$(2) CENSUS_PATHS=$(CTS_HOLD_PATHS) \
  CENSUS_LIBS="$(CTS_HOLD_LIBS_$(1))" CENSUS_LIBERTY_COPIES=$(abspath $(call cts_hold_signoff,$(1)))/liberty \
  CENSUS_LEFS="$(CTS_HOLD_LEFS_$(1))" CENSUS_DEF=$(call cts_hold_signoff,$(1))/layout/final.def \
  CENSUS_SPEF=$(call cts_hold_signoff,$(1))/parasitics/$(CTS_HOLD_CORNER).spef CENSUS_SDC=$(CTS_HOLD_SDC_$(1)) \
  $(RUN_LAYOUT_TCL) flow/census/hold_ends.tcl > $(3).log 2>&1 || $(call cts_hold_fail,$(3).log)
endef

# $(call cts_hold_report,LEVEL,SESSION_STEM,OUTPUT_STEM)
define cts_hold_report
python3 flow/census/cts_hold_census.py report --level $(1) $(call cts_hold_step_options,$(1)) --build $(CENSUS_BUILD) \
  --def $(call cts_hold_signoff,$(1))/layout/final.def $(addprefix --lef ,$(CTS_HOLD_LEFS_$(1))) \
  --spef $(call cts_hold_signoff,$(1))/parasitics/$(CTS_HOLD_CORNER).spef --power $(call cts_hold_signoff,$(1))/power/instances.tsv \
  --session-buffers $(2).buffers.tsv --paths $(2).paths.json --path-count $(CTS_HOLD_PATHS) --corner $(CTS_HOLD_CORNER) \
  --margin $(CTS_HOLD_MARGIN) --report $(3).txt --tsv $(3).tsv
endef

# Stage lists, the session on sign-off's layout and parasitics, then the census
cts-hold-census-wallaroo cts-hold-census-tile: cts-hold-census-%:
	mkdir -p $(CTS_HOLD_OUT)/stages
	for stage in $(call cts_hold_stages,$*); do \
	  CENSUS_DB=$(call cts_hold_results,$*)/$$stage.odb CENSUS_OUT=$(CTS_HOLD_OUT)/stages/$*_$$stage.tsv \
	    $(RUN_LAYOUT_TCL) flow/census/hold_stages.tcl > $(CTS_HOLD_OUT)/stages/$*_$$stage.log 2>&1 \
	    || $(call cts_hold_fail,$(CTS_HOLD_OUT)/stages/$*_$$stage.log); \
	done
	python3 flow/census/cts_hold_census.py buffers --level $* $(call cts_hold_step_options,$*) \
	  --buffers $(CTS_HOLD_OUT)/$*_buffers.txt
	$(call cts_hold_session,$*,$(CTS_HOLD_OUT)/$*_buffers.txt,$(CTS_HOLD_OUT)/$*_session)
	grep -h '^cts hold census' $(CTS_HOLD_OUT)/$*_session.log
	$(call cts_hold_report,$*,$(CTS_HOLD_OUT)/$*_session,$(CTS_HOLD_OUT)/$*)
	cat $(CTS_HOLD_OUT)/$*.txt

# Two bad inputs, after cts-hold-census: a repair buffer that the tile's session cannot find, and a
# top timing report cut short.
cts_hold_expect_fail = status=$$?; grep -h '^cts hold census: FAIL' $(1); \
  if [ $$status -ne 0 ] && grep -q '^cts hold census: FAIL' $(1); then echo "$(2): fault found"; \
  else echo "$(2): fault missed (exit $$status)"; exit 1; fi

cts-hold-census-fault:
	{ cat $(CTS_HOLD_OUT)/tile_buffers.txt; echo hold_planted_missing; } > $(CTS_HOLD_OUT)/fault_buffers.txt
	( $(call cts_hold_session,tile,$(CTS_HOLD_OUT)/fault_buffers.txt,$(CTS_HOLD_OUT)/fault_session) ) \
	  > $(CTS_HOLD_OUT)/fault_missing.txt 2>&1; $(call cts_hold_expect_fail,$(CTS_HOLD_OUT)/fault_missing.txt,fault_missing_buffer)
	head -c 200000 $(CTS_HOLD_OUT)/wallaroo_session.paths.json > $(CTS_HOLD_OUT)/fault_cut.paths.json
	cp $(CTS_HOLD_OUT)/wallaroo_session.buffers.tsv $(CTS_HOLD_OUT)/fault_cut.buffers.tsv
	( $(call cts_hold_report,wallaroo,$(CTS_HOLD_OUT)/fault_cut,$(CTS_HOLD_OUT)/fault_cut_report) ) \
	  > $(CTS_HOLD_OUT)/fault_cut.txt 2>&1; $(call cts_hold_expect_fail,$(CTS_HOLD_OUT)/fault_cut.txt,fault_cut_report)
