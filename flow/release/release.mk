# Hand-off package of the tile and the top
#
# The package is made from the finished layouts as they stand, after final-tile, views-tile
# and final-top, and from the scan chain files. Those inputs are named by absolute path, so
# that make never runs a layout stage for them: a missing one stops the release instead.
# release builds every file and the manifest in build/release. release-update then copies the
# small views and the manifest to release/ to be committed. release itself leaves release/
# alone, so that sign-off's rebuilt check compares the committed views with a fresh build.
# The layout sessions run one after the other, so run these targets without -j.

RELEASE_BUILD := build/release
RELEASE_COMMITTED := release
RELEASE_RECORDS = $(RELEASE_BUILD)/records
RELEASE_LOGS = $(RELEASE_BUILD)/logs
RELEASE_CORNERS := slow typical fast
RELEASE_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

TILE_RESULTS ?= build/tile/results/asap7/tile/base
TOP_FINAL_RESULTS ?= build/wallaroo_pnr/results/asap7/wallaroo/base
TILE_VIEWS_DIR ?= build/tile/views

release_input = $(abspath $(1))
release_tag = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

# Cell libraries of a corner (SS, TT or FF), RVT first, in the releases that the flow reads.
# A wildcard would also take a second SIMPLE RVT library at FF, whose delays win over the
# flow's. The SRAM has one typical view, which stands in at every corner as in the top's flow.
RELEASE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RELEASE_CELL_LIBS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
release_cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach name,$(RELEASE_CELL_LIBS),\
  $(RELEASE_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name))))
SRAM_LIB ?= $(RELEASE_LIB_DIR)/fakeram_256x128.lib

# Every library of a level at one corner (slow, typical or fast), the top's with the tile's
# view from the package
release_libs = $(call release_cell_libs,$(call release_tag,$(2))) $(SRAM_LIB) \
  $(if $(filter wallaroo,$(1)),$(RELEASE_BUILD)/tile/tile_$(2).lib)

# Scan chain files of each level, where % stands for the level (tile or wallaroo).
# RELEASE_SCAN_CHAINS_tile or RELEASE_SCAN_CHAINS_wallaroo names one level's files instead.
RELEASE_SCAN_CHAINS ?= build/owncheck/sim/scan/%/chains.txt
release_chains = $(or $(RELEASE_SCAN_CHAINS_$(1)),$(subst %,$(1),$(RELEASE_SCAN_CHAINS)))

# Contents
# Committed: abstracts, constraints, Liberty views (each under 2 MB), scan chains and shift
# settings. Kept in build/release: layouts, netlists and parasitics. The constraints come
# for each mode and corner, the views SDC for each corner. func serves the 1.0 GHz part,
# func11 the 1.1 GHz part and shift both.
RELEASE_MODES := func func11 shift
release_sdcs = $(foreach mode,$(RELEASE_MODES) views,$(foreach corner,$(RELEASE_CORNERS),$(1)/$(1)_$(mode)_$(corner).sdc))
release_committed = $(1)/$(1).lef $(call release_sdcs,$(1)) $(1)/$(1)_shift.txt \
  $(foreach corner,$(RELEASE_CORNERS),$(1)/$(1)_$(corner).lib) \
  $(addprefix $(1)/scan/,$(notdir $(call release_chains,$(1))))
release_built = $(1)/$(1).gds $(1)/$(1)_synth.v $(1)/$(1)_final.v \
  $(foreach corner,$(RELEASE_CORNERS),$(1)/$(1)_$(corner).spef)

RELEASE_COMMITTED_FILES := $(foreach level,tile wallaroo,$(call release_committed,$(level)))
RELEASE_FILES := $(RELEASE_COMMITTED_FILES) $(foreach level,tile wallaroo,$(call release_built,$(level)))

.PHONY: release release-update release-clean

# An SDC left from an earlier layout of the package is removed, so that sign-off's rebuilt
# check and release-update see only this one's.
release: $(addprefix $(RELEASE_BUILD)/,$(RELEASE_FILES))
	$(foreach level,tile wallaroo,$(if $(call release_chains,$(level)),,$(error release: no scan chain files for $(level), see RELEASE_SCAN_CHAINS)))
	rm -f $(filter-out $(addprefix $(RELEASE_BUILD)/,$(RELEASE_FILES)),$(wildcard $(RELEASE_BUILD)/tile/*.sdc $(RELEASE_BUILD)/wallaroo/*.sdc))
	python3 flow/release/manifest.py write --records $(RELEASE_RECORDS) --root $(RELEASE_BUILD) \
	  --committed-root $(RELEASE_COMMITTED) --files $(RELEASE_FILES) --committed $(RELEASE_COMMITTED_FILES) \
	  --output $(RELEASE_BUILD)/MANIFEST.rst

# The level folders are emptied first, so that no view left out of the package stays.
release-update: release
	rm -rf $(addprefix $(RELEASE_COMMITTED)/,tile wallaroo)
	@for file in $(RELEASE_COMMITTED_FILES); do \
	  mkdir -p $(RELEASE_COMMITTED)/$$(dirname $$file) && cp $(RELEASE_BUILD)/$$file $(RELEASE_COMMITTED)/$$file || exit 1; \
	done
	cp $(RELEASE_BUILD)/MANIFEST.rst $(RELEASE_COMMITTED)/MANIFEST.rst
	@echo "release-update: $(words $(RELEASE_COMMITTED_FILES)) views and MANIFEST.rst copied to $(RELEASE_COMMITTED)"

release-clean:
	rm -rf $(RELEASE_BUILD)

# Steps
#
# Each step records its files for the manifest: level, view, corner or mode, source, note, and
# the commit it ran at.
# $(call release_record,LEVEL,VIEW,CORNER OR MODE,SOURCE[,NOTE[,FILES]])
release_record = python3 flow/release/manifest.py record --records $(RELEASE_RECORDS) --root $(RELEASE_BUILD) \
  --level $(1) --view "$(2)" --condition "$(3)" --source "$(patsubst $(CURDIR)/%,%,$(4))" --note "$(5)" \
  $(if $(6),$(6),$@)

# $(call release_copy,LEVEL,VIEW,CORNER OR MODE[,NOTE])
define release_copy
@mkdir -p $(@D)
cp $< $@
@$(call release_record,$(1),$(2),$(3),$<,$(4))
endef

# The layout tool heads a LEF or Liberty file with a comment line that names its build, which
# would change a committed view at every update of the tool. That line is taken off.
# $(call release_strip,FROM,TO)
release_strip = sed -e '1{/^\(\#\|\/\*\)/d}' $(1) > $(2)
RELEASE_STRIPPED := Its first line, which names the generator and its build, is taken off.

RELEASE_VIEWS_NOTE := The packaged functional constraints without set_driving_cell.
RELEASE_TOP_LIB_NOTE := Written from the corner's wallaroo_views SDC and parasitics, with the tile's view of the corner \
  and the one typical view of fakeram_256x128.

# $(call release_session,SCRIPT,LOG,SETTINGS)
define release_session
@mkdir -p $(@D) $(RELEASE_LOGS)
$(3) $(RUN_LAYOUT_TCL) flow/release/$(1) > $(RELEASE_LOGS)/$(2) 2>&1 \
  || { tail -20 $(RELEASE_LOGS)/$(2); exit 1; }
endef

# $(call release_extract,LEVEL,CORNER), from the final database as the first prerequisite
define release_extract
$(call release_session,extract.tcl,$(1)_$(2)_spef.log,\
  RELEASE_DB=$< RELEASE_RULES=$(RELEASE_RULES) RELEASE_CORNER=$(2) RELEASE_SPEF=$@)
@$(call release_record,$(1),parasitics,$(2),$<)
endef

# $(call release_shift,LEVEL), from the shift-mode SDC as the first prerequisite
define release_shift
@mkdir -p $(@D)
python3 flow/release/shift_settings.py --sdc $< --level $(1) --output $@
@$(call release_record,$(1),shift settings,shift,$<)
endef

# Packaged constraints
#
# The flow's SDCs source the sign-off helper and take each port delay's reference pin from
# its at_mean_arrival, and a chip team's timing tool has neither. With one corner loaded the
# helper picks the register nearest that corner's mean, and a pin picked at another corner
# can be a picosecond or more off it. The package therefore has an SDC for each mode and
# corner. A timing session reads the flow's SDC with only the release netlist and the
# corner's libraries and parasitics, and the pin that the helper picks there is written out
# in the packaged SDC. Each packaged SDC must then be read in a timing session of its own
# against the release netlist, with no name missing.
RELEASE_STA := sta -no_splash -exit -threads 4

# The shift mode holds every clock gate open by case analysis on scan_en.
RELEASE_OPEN_GATE_MODES := shift

# $(call release_reference,LEVEL,CORNER), from the flow's SDC as the first prerequisite
define release_reference
@mkdir -p $(@D)
rm -f $@
RELEASE_LIBS="$(call release_libs,$(1),$(2))" RELEASE_NETLIST=$(RELEASE_BUILD)/$(1)/$(1)_final.v RELEASE_TOP=$(1) \
  RELEASE_SPEF=$(RELEASE_BUILD)/$(1)/$(1)_$(2).spef RELEASE_CORNER=$(2) RELEASE_SDC=$< RELEASE_REFERENCE=$@ \
  $(RELEASE_STA) flow/release/clock_reference.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef

# $(call release_sdc_names,LEVEL,SDC,LOG,CORNER)
define release_sdc_names
mkdir -p $(dir $(3)); \
  CHECK_SDC=$(2) CHECK_LIBS="$(call release_libs,$(1),$(4))" CHECK_NETLIST=$(RELEASE_BUILD)/$(1)/$(1)_final.v \
  CHECK_TOP=$(1) $(RELEASE_STA) flow/release/sdc_check.tcl > $(3) 2>&1; status=$$?; \
  grep '^release sdc:' $(3) || tail -5 $(3); \
  [ $$status -eq 0 ] && grep -q '^release sdc: PASS' $(3)
endef

# A packaged SDC that fails its check is removed, so that the next release must write it again.
# $(call release_package_sdc,LEVEL,MODE,CORNER), from the flow's SDC and the reference as the
# first prerequisites
define release_package_sdc
@mkdir -p $(@D)
python3 flow/release/packaged_sdc.py --sdc $< --reference $(word 2,$^) --corner $(3) --output $@ \
  --note $(RELEASE_LOGS)/$(@F).note $(if $(filter $(RELEASE_OPEN_GATE_MODES),$(2)),--open-gates)
@$(call release_sdc_names,$(1),$@,$(RELEASE_LOGS)/$(basename $(@F))_names.log,$(3)) || { rm -f $@; exit 1; }
@$(call release_record,$(1),constraints,$(2) at $(3),$<,$$(cat $(RELEASE_LOGS)/$(@F).note))
endef

# $(call release_packaged,LEVEL,MODE,CORNER)
define release_packaged
$(RELEASE_LOGS)/$(1)_$(2)_$(3)_reference.txt: constraints/$(1)_$(2).sdc $(RELEASE_BUILD)/$(1)/$(1)_final.v \
  $(RELEASE_BUILD)/$(1)/$(1)_$(3).spef $(if $(filter wallaroo,$(1)),$(RELEASE_BUILD)/tile/tile_$(3).lib) \
  flow/release/clock_reference.tcl
	$$(call release_reference,$(1),$(3))

$(RELEASE_BUILD)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(RELEASE_LOGS)/$(1)_$(2)_$(3)_reference.txt \
  $(RELEASE_BUILD)/$(1)/$(1)_final.v flow/release/packaged_sdc.py flow/release/sdc_check.tcl
	$$(call release_package_sdc,$(1),$(2),$(3))
endef

$(foreach level,tile wallaroo,$(foreach mode,$(RELEASE_MODES),$(foreach corner,$(RELEASE_CORNERS),\
  $(eval $(call release_packaged,$(level),$(mode),$(corner))))))

# $(call release_views_sdc,LEVEL,CORNER,NOTE), from the packaged functional SDC of the corner
# as the first prerequisite
define release_views_sdc
@mkdir -p $(@D)
sed -e '/^ *set_driving_cell/d' -e '3a # The functional constraints without set_driving_cell, for the timing views.' $< > $@
@$(call release_sdc_names,$(1),$@,$(RELEASE_LOGS)/$(basename $(@F))_names.log,$(2)) || { rm -f $@; exit 1; }
@$(call release_record,$(1),constraints,func at $(2),$<,$(RELEASE_VIEWS_NOTE) $(3))
endef

# The same check of one SDC alone, for a copy with a planted fault:
# make release-sdc-names RELEASE_SDC_LEVEL=LEVEL RELEASE_SDC_FILE=SDC [RELEASE_SDC_CORNER=CORNER]
.PHONY: release-sdc-names

RELEASE_SDC_CORNER ?= slow

release-sdc-names:
	@test -n "$(RELEASE_SDC_LEVEL)" -a -n "$(RELEASE_SDC_FILE)" \
	  || { echo "release sdc: FAIL, could not run: give RELEASE_SDC_LEVEL and RELEASE_SDC_FILE"; exit 1; }
	@$(call release_sdc_names,$(RELEASE_SDC_LEVEL),$(RELEASE_SDC_FILE),$(basename $(RELEASE_SDC_FILE))_names.log,$(RELEASE_SDC_CORNER))

# $(call release_scan,LEVEL,FILE)
define release_scan
$(RELEASE_BUILD)/$(1)/scan/$(notdir $(2)): $(call release_input,$(2))
	$$(call release_copy,$(1),scan chains,shift)
endef

$(foreach level,tile wallaroo,$(foreach file,$(call release_chains,$(level)),$(eval $(call release_scan,$(level),$(file)))))

# Tile
RELEASE_TILE := $(RELEASE_BUILD)/tile
RELEASE_TILE_DB := $(call release_input,$(TILE_RESULTS)/6_final.odb)

# The tile's layout must be the one that the top merged.
$(RELEASE_TILE)/tile.gds: $(call release_input,build/tile/final.gds) $(call release_input,$(TILE_VIEWS_DIR)/tile.gds)
	cmp $^
	$(call release_copy,tile,layout,,The layout that the top merged.)

$(RELEASE_TILE)/tile.lef: $(call release_input,$(TILE_VIEWS_DIR)/tile.lef)
	@mkdir -p $(@D)
	$(call release_strip,$<,$@)
	@$(call release_record,tile,abstract,,$<,The abstract that the top reads. $(RELEASE_STRIPPED))

# The synthesized netlist must be the one that the layout started from.
$(RELEASE_TILE)/tile_synth.v: $(call release_input,build/tile/synth.v) $(call release_input,$(TILE_RESULTS)/1_2_yosys.v)
	cmp $^
	$(call release_copy,tile,netlist,synthesized)

$(RELEASE_TILE)/tile_final.v: $(RELEASE_TILE_DB) flow/release/final_views.tcl
	$(call release_session,final_views.tcl,tile_final.log,RELEASE_DB=$< RELEASE_NETLIST=$@)
	@$(call release_record,tile,netlist,final,$<,Physical-only cells (taps, fillers and decaps) are left out.)

# The tile's Liberty views are written in the flow from its own views SDC, which must still be
# the functional constraints without set_driving_cell.
$(addprefix $(RELEASE_TILE)/tile_views_,$(addsuffix .sdc,$(RELEASE_CORNERS))): $(RELEASE_TILE)/tile_views_%.sdc: \
  $(RELEASE_TILE)/tile_func_%.sdc $(call release_input,$(TILE_VIEWS_DIR)/tile_views.sdc) constraints/tile_func.sdc
	grep -v '^ *set_driving_cell' constraints/tile_func.sdc | cmp -s - $(word 2,$^) \
	  || { echo "release: $(word 2,$^) is not tile_func.sdc without set_driving_cell; run views-tile again"; exit 1; }
	$(call release_views_sdc,tile,$*,The Liberty views were written in the flow from the same constraints with the sign-off helper.)

$(addprefix $(RELEASE_TILE)/tile_,$(addsuffix .lib,$(RELEASE_CORNERS))): \
  $(RELEASE_TILE)/tile_%.lib: $(call release_input,$(TILE_VIEWS_DIR))/tile_%.lib
	@mkdir -p $(@D)
	$(call release_strip,$<,$@)
	@$(call release_record,tile,timing,$*,$<,The view that the top reads. $(RELEASE_STRIPPED))

$(addprefix $(RELEASE_TILE)/tile_,$(addsuffix .spef,$(RELEASE_CORNERS))): \
  $(RELEASE_TILE)/tile_%.spef: $(RELEASE_TILE_DB) flow/release/extract.tcl
	$(call release_extract,tile,$*)

$(RELEASE_TILE)/tile_shift.txt: constraints/tile_shift.sdc flow/release/shift_settings.py
	$(call release_shift,tile)

# Top
RELEASE_TOP := $(RELEASE_BUILD)/wallaroo
RELEASE_TOP_DB := $(call release_input,$(TOP_FINAL_RESULTS)/6_final.odb)

# The GDS is the merged one that sign-off reads. The kit has no layout for fakeram_256x128,
# so its cells are empty.
$(RELEASE_TOP)/wallaroo.gds: $(call release_input,build/wallaroo/final.gds) $(call release_input,build/wallaroo/final.def) \
  flow/release/gds_check.py
	python3 flow/release/gds_check.py --gds $< --def $(word 2,$^) --top wallaroo \
	  --cell tile --cell fakeram_256x128 --no-layout fakeram_256x128
	$(call release_copy,wallaroo,layout,,The merged layout with the eight tiles. The fakeram_256x128 cells are empty since the kit has no layout for them.)

# Final netlist and the abstract for the chip, with the signal pins on the north and south
# edges and the supply pins on the M9 straps
$(RELEASE_TOP)/wallaroo.lef $(RELEASE_TOP)/wallaroo_final.v &: $(RELEASE_TOP_DB) flow/release/final_views.tcl \
  flow/release/lef_pins.py
	$(call release_session,final_views.tcl,wallaroo_final.log,\
	  RELEASE_DB=$< RELEASE_NETLIST=$(RELEASE_TOP)/wallaroo_final.v RELEASE_LEF=$(RELEASE_LOGS)/wallaroo_written.lef)
	$(call release_strip,$(RELEASE_LOGS)/wallaroo_written.lef,$(RELEASE_TOP)/wallaroo.lef)
	python3 flow/release/lef_pins.py --lef $(RELEASE_TOP)/wallaroo.lef --macro wallaroo \
	  --signal-sides north south --supply-layers M9
	@$(call release_record,wallaroo,abstract,,$<,Every layer in use is blocked over the whole die. $(RELEASE_STRIPPED),$(RELEASE_TOP)/wallaroo.lef)
	@$(call release_record,wallaroo,netlist,final,$<,The tiles and SRAMs are instances of tile and fakeram_256x128. Physical-only cells are left out.,$(RELEASE_TOP)/wallaroo_final.v)

$(RELEASE_TOP)/wallaroo_synth.v: $(call release_input,build/wallaroo/synth.v) \
  $(call release_input,$(TOP_FINAL_RESULTS)/1_2_yosys.v)
	cmp $^
	$(call release_copy,wallaroo,netlist,synthesized)

$(addprefix $(RELEASE_TOP)/wallaroo_views_,$(addsuffix .sdc,$(RELEASE_CORNERS))): $(RELEASE_TOP)/wallaroo_views_%.sdc: \
  $(RELEASE_TOP)/wallaroo_func_%.sdc
	$(call release_views_sdc,wallaroo,$*,The Liberty view of the same corner is written from it.)

$(addprefix $(RELEASE_TOP)/wallaroo_,$(addsuffix .spef,$(RELEASE_CORNERS))): \
  $(RELEASE_TOP)/wallaroo_%.spef: $(RELEASE_TOP_DB) flow/release/extract.tcl
	$(call release_extract,wallaroo,$*)

# Each corner in a session of its own, with the corner's cells, the SRAM and the tile's view
# of the corner
$(addprefix $(RELEASE_TOP)/wallaroo_,$(addsuffix .lib,$(RELEASE_CORNERS))): \
  $(RELEASE_TOP)/wallaroo_%.lib: $(RELEASE_TOP_DB) $(RELEASE_TOP)/wallaroo_%.spef $(RELEASE_TOP)/wallaroo_views_%.sdc \
  $(call release_input,$(TILE_VIEWS_DIR))/tile_%.lib flow/release/timing_model.tcl
	$(call release_session,timing_model.tcl,wallaroo_$*_lib.log,\
	  RELEASE_LIBS="$(call release_cell_libs,$(call release_tag,$*)) $(SRAM_LIB) $(word 4,$^)" RELEASE_DB=$< \
	  RELEASE_SDC=$(word 3,$^) RELEASE_SPEF=$(word 2,$^) RELEASE_CORNER=$* RELEASE_CELL=wallaroo \
	  RELEASE_LIB=$(RELEASE_LOGS)/wallaroo_$*_written.lib RELEASE_REPORT=$(RELEASE_LOGS)/wallaroo_$*_paths.rpt)
	head -1 $(RELEASE_LOGS)/wallaroo_$*_paths.rpt
	$(call release_strip,$(RELEASE_LOGS)/wallaroo_$*_written.lib,$@)
	@$(call release_record,wallaroo,timing,$*,$<,$(RELEASE_TOP_LIB_NOTE) $(RELEASE_STRIPPED))

$(RELEASE_TOP)/wallaroo_shift.txt: constraints/wallaroo_shift.sdc flow/release/shift_settings.py
	$(call release_shift,wallaroo)

# GDS against another build's
#
# A GDS stream carries the dates it was written, so two builds of the same layout differ in
# their bytes and in the manifest's checksum. This compares the geometry of each level's GDS
# with the one in RELEASE_REFERENCE, the build/release folder of another build.
.PHONY: release-gds-compare

PYTHON_EXE ?= python3

release-gds-compare:
	@test -n "$(RELEASE_REFERENCE)" || { echo "release-gds-compare: give RELEASE_REFERENCE=FOLDER"; exit 1; }
	@status=0; for level in tile wallaroo; do \
	  $(PYTHON_EXE) flow/release/gds_compare.py $(RELEASE_REFERENCE)/$$level/$$level.gds \
	    $(RELEASE_BUILD)/$$level/$$level.gds || status=1; \
	done; exit $$status

# Packaged constraints against the flow's
#
# Each packaged SDC is read in a fresh timing session with only the release netlist, the
# corner's libraries and its parasitics, and the worst slack of its port paths is held to that
# of the flow's SDC in the same session. RELEASE_SDC_SIGNOFF names the folder of the sign-off
# runs whose figures the table shows beside them. RELEASE_SDC_LEVELS, _MODES and _CORNERS
# narrow the check, and RELEASE_SDC_PACKAGED names another folder of packaged SDCs, for a
# copy with a planted fault.
.PHONY: release-sdc-check

RELEASE_SDC_CHECKS := build/owncheck/release_sdc
RELEASE_SDC_LIMIT := 1.0
RELEASE_SDC_SIGNOFF ?= build/signoff
RELEASE_SDC_PACKAGED ?= $(RELEASE_BUILD)
RELEASE_SDC_LEVELS ?= tile wallaroo
RELEASE_SDC_MODES ?= $(RELEASE_MODES)
RELEASE_SDC_CORNERS ?= $(RELEASE_CORNERS)

# $(call release_sdc_session,LEVEL,MODE,CORNER,KIND), KIND packaged or flow
define release_sdc_session
$(RELEASE_SDC_CHECKS)/$(1)_$(2)_$(3)_$(4).txt: \
  $(if $(filter flow,$(4)),constraints/$(1)_$(2).sdc,$(RELEASE_SDC_PACKAGED)/$(1)/$(1)_$(2)_$(3).sdc) \
  $(RELEASE_BUILD)/$(1)/$(1)_final.v $(RELEASE_BUILD)/$(1)/$(1)_$(3).spef \
  $(if $(filter wallaroo,$(1)),$(RELEASE_BUILD)/tile/tile_$(3).lib) flow/release/sdc_check.tcl
	@mkdir -p $$(@D)
	CHECK_SDC=$$< CHECK_FLOW=$(if $(filter flow,$(4)),1,0) CHECK_LIBS="$(call release_libs,$(1),$(3))" \
	  CHECK_NETLIST=$(RELEASE_BUILD)/$(1)/$(1)_final.v CHECK_TOP=$(1) CHECK_SPEF=$(RELEASE_BUILD)/$(1)/$(1)_$(3).spef \
	  CHECK_RESULT=$$@.part $(RELEASE_STA) flow/release/sdc_check.tcl > $$(basename $$@).log 2>&1; status=$$$$?; \
	  grep '^release sdc:' $$(basename $$@).log || tail -5 $$(basename $$@).log; \
	  [ $$$$status -eq 0 ] && grep -q '^release sdc: PASS' $$(basename $$@).log
	mv $$@.part $$@
endef

release_sdc_each = $(foreach level,$(RELEASE_SDC_LEVELS),$(foreach mode,$(RELEASE_SDC_MODES),\
  $(foreach corner,$(RELEASE_SDC_CORNERS),$(foreach kind,packaged flow,$(call $(1),$(level),$(mode),$(corner),$(kind))))))
release_sdc_result = $(RELEASE_SDC_CHECKS)/$(1)_$(2)_$(3)_$(4).txt
release_sdc_rule = $(eval $(call release_sdc_session,$(1),$(2),$(3),$(4)))

RELEASE_SDC_RESULTS := $(call release_sdc_each,release_sdc_result)
$(call release_sdc_each,release_sdc_rule)

release-sdc-check: $(RELEASE_SDC_RESULTS)
	python3 flow/release/sdc_compare.py --results $(RELEASE_SDC_CHECKS) --levels $(RELEASE_SDC_LEVELS) \
	  --modes $(RELEASE_SDC_MODES) --corners $(RELEASE_SDC_CORNERS) --signoff $(RELEASE_SDC_SIGNOFF) \
	  --limit $(RELEASE_SDC_LIMIT) --output $(RELEASE_SDC_CHECKS)/table.rst
