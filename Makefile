# Wallaroo-ITU build

include tools/tools.mk
include tools/equiv.mk
include model/model.mk
-include tools/sim.mk
-include flow/tile/layout.mk
-include flow/wallaroo/layout.mk
-include flow/wallaroo/pictures.mk
-include flow/wallaroo/base12.mk
-include flow/wallaroo/base15.mk
-include flow/wallaroo/metal_eco.mk
-include flow/wallaroo/hold_census.mk
-include flow/wallaroo/hold_margin.mk
-include $(wildcard flow/census/*.mk)
-include flow/grade/grade.mk
-include flow/vt_picture.mk
-include $(wildcard flow/estimate/*.mk)
-include flow/wallaroo/clock_plan.mk
-include flow/spares.mk
-include flow/spare_ledger.mk
-include tools/check.mk
-include flow/release/release.mk
-include flow/masks.mk
-include flow/release121.mk
-include flow/release13.mk
-include flow/release14.mk
-include proofs/proofs.mk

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

TILE_SYNTH_INPUTS := $(TILE_RTL) constraints/tile_func11.sdc tools/synth.tcl tools/synth_staged.tcl
TILE_SYNTH = $(call synthesize_staged,tile,build/tile,constraints/tile_func11.sdc,,$(TILE_RTL))

$(STAMPS)/tile_synth: $(TILE_SYNTH_INPUTS) FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH) $(SYNTH_VERSION))

build/tile/synth.v: $(STAMPS)/tile_synth
	$(TILE_SYNTH)

TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/wallaroo_func11.sdc tools/synth.tcl
TOP_SYNTH = $(call synthesize,wallaroo,build/wallaroo,constraints/wallaroo_func11.sdc,tile fakeram_256x128,$(TOP_RTL))

$(STAMPS)/top_synth: $(TOP_SYNTH_INPUTS) FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH) $(SYNTH_VERSION))

build/wallaroo/synth.v: $(STAMPS)/top_synth
	$(TOP_SYNTH)

# Layouts of release 1.0.1
#
# The frozen checks hold the ports, pins, pin order and outline of both levels to release
# 1.0.1's routed layouts, which release 1.1 kept. Its whole tree, at BASE_COMMIT, is taken
# from git into build/base/source and built there by its own Makefile, with a build folder of
# its own, so a clone needs that commit. The final DEFs are copied to build/base.
BASE_COMMIT := 7f23efa
BASE_BUILD := build/base
BASE_SOURCE := $(BASE_BUILD)/source
BASE_ID := $(shell git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}' 2>/dev/null)

.PHONY: layout-base

layout-base: $(BASE_BUILD)/tile.def $(BASE_BUILD)/wallaroo.def

$(STAMPS)/base_source: FORCE
	@test -n "$(BASE_ID)" || { echo "base layouts: commit $(BASE_COMMIT) (BASE_COMMIT) is not in this clone"; exit 1; }
	$(call stamp,,$(BASE_COMMIT) $(BASE_ID))

$(BASE_SOURCE)/Makefile: $(STAMPS)/base_source
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_ID) | tar -x -m -C $(BASE_SOURCE)

$(BASE_BUILD)/tile.def $(BASE_BUILD)/wallaroo.def &: $(BASE_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(BASE_SOURCE) layout-tile layout-top > $(BASE_BUILD)/layout.log 2>&1 \
	  || { tail -30 $(BASE_BUILD)/layout.log; exit 1; }
	cp $(BASE_SOURCE)/build/tile/final.def $(BASE_BUILD)/tile.def
	cp $(BASE_SOURCE)/build/wallaroo/final.def $(BASE_BUILD)/wallaroo.def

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

TILE_FLOORPLAN_INPUTS := build/tile/synth.v constraints/tile_func11.sdc $(TILE_CONFIG) \
  flow/tile/scan_swap.tcl flow/tile/columns.tcl flow/tile/pdn.tcl flow/tile/pins.tcl

$(STAMPS)/tile_floorplan: $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TILE_FLOORPLAN_INPUTS),$(TILE_FLOW) $(PNR_VERSION))

$(TILE_RESULTS)/2_floorplan.odb: $(STAMPS)/tile_floorplan
	mkdir -p $(@D)
	cp build/tile/synth.v $(@D)/1_2_yosys.v
	cp constraints/tile_func11.sdc $(@D)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan

TILE_PLACE_INPUTS := $(STAMPS)/tile_floorplan $(TILE_CONFIG) flow/tile/scan_stitch.tcl flow/spares.tcl flow/tile/place_report.tcl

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
TILE_MODES := func func11 shift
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

# Own checks across the levels
#
# They cover what the sign-off command does not judge between the tile and the top. The flat
# sessions and the IR split read the output folders of each level's last whole sign-off run,
# and the layout checks read the final DEFs. Each flat session loads both levels' netlists and
# parasitics at one corner, as the sign-off times one corner at a time, and takes five to ten
# minutes. Flat timing runs in every mode. The level clocks and the clock groups read only
# clock arrivals, which are the same in func and func11 (the modes differ in the period and
# the setup uncertainty alone), so they run once a corner, in func.
.PHONY: flat-timing level-clocks tile-arrangement routed-tile slvt-share ir-split

OWN_CHECKS := build/owncheck
TOP_RUN := build/signoff/wallaroo
TILE_RUN := build/signoff/tile
TOP_DEF := build/wallaroo/final.def
TILE_DEF := build/tile/final.def
FLAT_SDC_DIR := constraints
STA := sta -no_splash -exit -threads 4
FLAT_SESSIONS := func:SS func:TT func:FF func11:SS func11:TT func11:FF shift:SS shift:TT shift:FF
CLOCK_CORNERS := SS TT FF

# The project's own margins in both functional modes, reported beside the verdict: setup
# +20 ps at SS and hold +5 ps at FF, as CHECK:CORNER:PS
FLAT_AIM_MODES := func func11
FLAT_AIMS := setup:SS:20 hold:FF:5
SRAM_LIB := $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# The kit has a second release of the FF SIMPLE RVT library (250407) that the flow and sign-off
# do not read, so only the releases they read are taken.
corner_libs = $(strip $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) $(SRAM_LIB))

FLAT_TIMING_STEPS := $(foreach session,$(FLAT_SESSIONS),flat-timing-$(subst :,-,$(session)))
LEVEL_CLOCK_STEPS := $(addprefix level-clocks-,$(CLOCK_CORNERS))
.PHONY: $(FLAT_TIMING_STEPS) $(LEVEL_CLOCK_STEPS)

# $(call flat_session,SCRIPT,MODE,CORNER,LOG,VERDICT)
# A session passes only if the script exits 0 and prints its PASS line.
define flat_session
@mkdir -p $(OWN_CHECKS)/flat
FLAT_TOP=wallaroo FLAT_BLOCK=tile FLAT_TOP_RUN=$(abspath $(TOP_RUN)) FLAT_BLOCK_RUN=$(abspath $(TILE_RUN)) \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC_DIR)/wallaroo_$(2).sdc FLAT_LIBS="$(call corner_libs,$(3))" \
  FLAT_AIMS="$(if $(filter $(2),$(FLAT_AIM_MODES)),$(FLAT_AIMS))" \
  FLAT_REPORTS=$(OWN_CHECKS)/flat $(STA) signoff/scripts/$(1) > $(4) 2>&1; status=$$?; \
  grep '^$(5):' $(4) || tail -5 $(4); \
  [ $$status -eq 0 ] && grep -q '^$(5): PASS' $(4)
endef

flat-timing: $(FLAT_TIMING_STEPS)
level-clocks: $(LEVEL_CLOCK_STEPS)

$(FLAT_TIMING_STEPS): flat-timing-%:
	$(call flat_session,flat_timing.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(OWN_CHECKS)/flat/timing_$*.log,flat timing)

$(LEVEL_CLOCK_STEPS): level-clocks-%:
	$(call flat_session,level_clocks.tcl,func,$*,$(OWN_CHECKS)/flat/clocks_$*.log,level clocks)

tile-arrangement:
	python3 signoff/scripts/tile_arrangement.py --def $(TOP_DEF) --block-def $(TILE_DEF) --block-lef build/tile/views/tile.lef

routed-tile:
	python3 signoff/scripts/routed_tile.py --def $(TILE_DEF) --config $(TILE_CONFIG) --columns flow/tile/columns.tcl \
	  --floorplan-log build/tile/logs/asap7/tile/base/2_3_floorplan_tapcell.log $(addprefix --lef ,$(CELL_LEFS))

slvt-share:
	python3 signoff/scripts/slvt_share.py --def $(TOP_DEF) --block-def $(TILE_DEF)

ir-split:
	python3 signoff/scripts/ir_split.py --block-report $(TILE_RUN)/report.json --block-limits signoff/tile.limits.toml \
	  --top-report $(TOP_RUN)/report.json --top-limits signoff/wallaroo.limits.toml

# The tile-unchanged step of releases 1.2.1 and 1.3 (the tile's DEF and views byte-equal to
# release 1.2's) is retired: release 1.4 lays the tile out again from its gated RTL.

# Faults for the own checks
#
# Each check must fail on a bad copy of its input, made under build/owncheck/faults, and the
# failure must come from the check itself, not from an input that could not be read. The flat
# faults are a clock period cut to 800 ps and a tile whose first two clock buffers are HB1xp67,
# which must show as tile registers clocked late (a positive skew).
OWN_FAULTS := $(OWN_CHECKS)/faults
FAULT_STEPS := fault-flat-timing fault-level-clocks fault-tile-arrangement fault-routed-tile-columns \
  fault-routed-tile-rows fault-slvt-share fault-ir-split fault-scan-cut fault-scan-swap fault-release-sdc-source \
  fault-release-sdc-pin fault-release-sdc-gated fault-release-sdc-corner fault-bench-ident fault-bench-ident-missing spare-report-fault spare-ledger-fault mask-compare-fault clock-picture-fault fault-clock-groups \
  power-census-fault cts-hold-census-fault proofs-fault metal-eco-fault
.PHONY: own-check-faults $(FAULT_STEPS)

own-check-faults: $(FAULT_STEPS)

# $(call expect_failure,NAME,VERDICT,MAKE ARGUMENTS[,FAIL LINE])
define expect_failure
$(MAKE) --no-print-directory $(3) > $(OWN_FAULTS)/$(1).log 2>&1; status=$$?; \
  grep -E '^(FAIL|$(2))' $(OWN_FAULTS)/$(1).log; \
  if [ $$status -ne 0 ] && grep -Eq '^$(2): FAIL$(4)' $(OWN_FAULTS)/$(1).log \
      && ! grep -q '^$(2): FAIL, could not run' $(OWN_FAULTS)/$(1).log; then \
    echo "$(1): fault found"; \
  else \
    echo "$(1): fault missed (exit $$status)"; exit 1; \
  fi
endef

fault-flat-timing:
	mkdir -p $(OWN_FAULTS)/constraints
	sed -e 's/^set clk_period 1000$$/set clk_period 800/' constraints/wallaroo_func.sdc > $(OWN_FAULTS)/constraints/wallaroo_func.sdc
	! cmp -s constraints/wallaroo_func.sdc $(OWN_FAULTS)/constraints/wallaroo_func.sdc
	@$(call expect_failure,$@,flat timing,flat-timing-func-SS FLAT_SDC_DIR=$(OWN_FAULTS)/constraints OWN_CHECKS=$(OWN_FAULTS))

fault-level-clocks:
	mkdir -p $(OWN_FAULTS)/tile_run/layout
	sed -E 's/^ BUFx[0-9a-z]+_ASAP7_75t_R (clkbuf_0_clk|clkbuf_1_0__f_clk) / HB1xp67_ASAP7_75t_R \1 /' \
	  $(TILE_RUN)/layout/final.v > $(OWN_FAULTS)/tile_run/layout/final.v
	! cmp -s $(TILE_RUN)/layout/final.v $(OWN_FAULTS)/tile_run/layout/final.v
	ln -sfn $(abspath $(TILE_RUN))/parasitics $(OWN_FAULTS)/tile_run/parasitics
	@$(call expect_failure,$@,level clocks,level-clocks-FF TILE_RUN=$(OWN_FAULTS)/tile_run OWN_CHECKS=$(OWN_FAULTS),.*largest skew \+)

fault-tile-arrangement:
	mkdir -p $(OWN_FAULTS)
	sed -e 's/^\( *- u_tile_e0 tile + FIXED ( \)458544 /\1448544 /' $(TOP_DEF) > $(OWN_FAULTS)/top_moved_tile.def
	! cmp -s $(TOP_DEF) $(OWN_FAULTS)/top_moved_tile.def
	@$(call expect_failure,$@,tile arrangement,tile-arrangement TOP_DEF=$(OWN_FAULTS)/top_moved_tile.def)

fault-routed-tile-columns:
	mkdir -p $(OWN_FAULTS)
	awk '/^ *- u_scratch\.g_context\\\[0\\\]\.g_word\\\[0\\\]\.stored\\\[5\\\]/ { $$(NF - 4) += 1674 } { print }' \
	  $(TILE_DEF) > $(OWN_FAULTS)/tile_moved_register.def
	! cmp -s $(TILE_DEF) $(OWN_FAULTS)/tile_moved_register.def
	@$(call expect_failure,$@,routed tile,routed-tile TILE_DEF=$(OWN_FAULTS)/tile_moved_register.def)

fault-routed-tile-rows:
	mkdir -p $(OWN_FAULTS)
	sed -e '/^ROW ROW_3[0-4][0-9] /d' $(TILE_DEF) > $(OWN_FAULTS)/tile_fewer_rows.def
	! cmp -s $(TILE_DEF) $(OWN_FAULTS)/tile_fewer_rows.def
	@$(call expect_failure,$@,routed tile,routed-tile TILE_DEF=$(OWN_FAULTS)/tile_fewer_rows.def)

fault-slvt-share:
	mkdir -p $(OWN_FAULTS)
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(TILE_DEF) > $(OWN_FAULTS)/tile_slvt.def
	! cmp -s $(TILE_DEF) $(OWN_FAULTS)/tile_slvt.def
	@$(call expect_failure,$@,slvt share,slvt-share TILE_DEF=$(OWN_FAULTS)/tile_slvt.def)

# The tile's report gets a drop over its share, with its ir check failed, and that must be the
# only fault found.
ONE_FAILED := , [0-9]+ passed, 1 failed$$

fault-ir-split:
	mkdir -p $(OWN_FAULTS)/tile_run_ir
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["ir_drop_pct"] = 0.62; \
	  report["checks"]["ir"]["status"] = "fail"; json.dump(report, open(sys.argv[2], "w"))' \
	  $(TILE_RUN)/report.json $(OWN_FAULTS)/tile_run_ir/report.json
	@$(call expect_failure,$@,ir split,ir-split TILE_RUN=$(OWN_FAULTS)/tile_run_ir,$(ONE_FAILED))

# The release's check of a packaged SDC must fail on a copy of the tile's that sources the
# sign-off helper again, on one whose first reference pin names no instance of the release
# netlist, and on a shift-mode copy that counts from the functional pin, a register behind a
# clock gate that scan_en holds open. The comparison with the flow's SDC must fail on a copy
# of the top's fast functional SDC that counts from the slow corner's pins.
RELEASE_FAULTS := $(OWN_FAULTS)/release
RELEASE_SOURCE_FAILED := , tile_func_slow.sdc line 3 sources a file

fault-release-sdc-source:
	mkdir -p $(RELEASE_FAULTS)
	sed -e '2a source /opt/signoff/sdc.tcl' $(RELEASE_BUILD)/tile/tile_func_slow.sdc > $(RELEASE_FAULTS)/tile_func_slow.sdc
	! cmp -s $(RELEASE_BUILD)/tile/tile_func_slow.sdc $(RELEASE_FAULTS)/tile_func_slow.sdc
	@$(call expect_failure,$@,release sdc,release-sdc-names RELEASE_SDC_LEVEL=tile RELEASE_SDC_FILE=$(RELEASE_FAULTS)/tile_func_slow.sdc,$(RELEASE_SOURCE_FAILED))

fault-release-sdc-pin:
	mkdir -p $(RELEASE_FAULTS)
	sed -e '0,/-reference_pin \[get_pins {/s//&u_missing_/' $(RELEASE_BUILD)/tile/tile_func_slow.sdc > $(RELEASE_FAULTS)/tile_func_slow_pin.sdc
	! cmp -s $(RELEASE_BUILD)/tile/tile_func_slow.sdc $(RELEASE_FAULTS)/tile_func_slow_pin.sdc
	@$(call expect_failure,$@,release sdc,release-sdc-names RELEASE_SDC_LEVEL=tile RELEASE_SDC_FILE=$(RELEASE_FAULTS)/tile_func_slow_pin.sdc,.*pin .u_missing_.* not found)

fault-release-sdc-gated:
	mkdir -p $(RELEASE_FAULTS)
	python3 -c 'import re, sys; pin = lambda text: re.search(r"-reference_pin \[get_pins \{([^}]*)\}", text)[1]; \
	  func, shift = (open(name).read() for name in sys.argv[1:3]); \
	  open(sys.argv[3], "w").write(shift.replace(pin(shift), pin(func)))' \
	  $(RELEASE_BUILD)/tile/tile_func_slow.sdc $(RELEASE_BUILD)/tile/tile_shift_slow.sdc $(RELEASE_FAULTS)/tile_shift_slow_gated.sdc
	! cmp -s $(RELEASE_BUILD)/tile/tile_shift_slow.sdc $(RELEASE_FAULTS)/tile_shift_slow_gated.sdc
	@$(call expect_failure,$@,release sdc,release-sdc-names RELEASE_SDC_LEVEL=tile RELEASE_SDC_FILE=$(RELEASE_FAULTS)/tile_shift_slow_gated.sdc,.*which no rising edge of clk reaches)

RELEASE_CORNER_FAILED := , wallaroo func fast .* more than 1.0 ps apart

fault-release-sdc-corner:
	mkdir -p $(RELEASE_FAULTS)/packaged/wallaroo
	python3 -c 'import re, sys; slow, fast = (open(name).read() for name in sys.argv[1:3]); \
	  reference = r"(-clock (\S+) -reference_pin \[get_pins \{)([^}]*)"; moved = {clock: pin for _, clock, pin in re.findall(reference, slow)}; \
	  open(sys.argv[3], "w").write(re.sub(reference, lambda match: match[1] + moved[match[2]], fast))' \
	  $(RELEASE_BUILD)/wallaroo/wallaroo_func_slow.sdc $(RELEASE_BUILD)/wallaroo/wallaroo_func_fast.sdc \
	  $(RELEASE_FAULTS)/packaged/wallaroo/wallaroo_func_fast.sdc
	! cmp -s $(RELEASE_BUILD)/wallaroo/wallaroo_func_fast.sdc $(RELEASE_FAULTS)/packaged/wallaroo/wallaroo_func_fast.sdc
	@$(call expect_failure,$@,release sdc check,release-sdc-check RELEASE_SDC_LEVELS=wallaroo RELEASE_SDC_MODES=func \
	  RELEASE_SDC_CORNERS=fast RELEASE_SDC_PACKAGED=$(RELEASE_FAULTS)/packaged RELEASE_SDC_CHECKS=$(RELEASE_FAULTS)/sdc_check,$(RELEASE_CORNER_FAILED))

# IDENT in the benches
#
# IDENT_EXPECTED is release 1.5's IDENT, the value that design.json's runs pass as +ident, and
# must move with it at every new base, as must the workload of the power-only configurations
# signoff/*_power10.toml. The planted faults run the regs unit bench, the shortest
# bench that reads IDENT: one below the expected value must fail the IDENT checks, and a run
# without +ident must stop on the missing argument before any check.
IDENT_EXPECTED ?= 49545507
IDENT_FAULTS := $(OWN_FAULTS)/ident

fault-bench-ident:
	mkdir -p $(IDENT_FAULTS)
	@planted=$$(printf '%08x' $$((0x$(IDENT_EXPECTED) - 1))); \
	  $(MAKE) --no-print-directory unit-regs IDENT_EXPECTED=$$planted UNIT_REGS_DIR=$(IDENT_FAULTS)/planted \
	    > $(IDENT_FAULTS)/planted.log 2>&1; status=$$?; \
	  grep -E '^FAIL at .*: IDENT: |passed, [0-9]+ failed' $(IDENT_FAULTS)/planted/sim.log | head -3; \
	  if [ $$status -ne 0 ] && grep -Eq "^FAIL at .*: IDENT: read [0-9a-f]{8}, expected $$planted$$" $(IDENT_FAULTS)/planted/sim.log \
	      && ! grep -q 'missing plusarg +ident' $(IDENT_FAULTS)/planted/sim.log; then \
	    echo "$@: fault found (+ident=$$planted)"; \
	  else \
	    echo "$@: fault missed (exit $$status)"; exit 1; \
	  fi

fault-bench-ident-missing:
	mkdir -p $(IDENT_FAULTS)
	@$(MAKE) --no-print-directory unit-regs IDENT_EXPECTED= UNIT_REGS_DIR=$(IDENT_FAULTS)/missing \
	    > $(IDENT_FAULTS)/missing.log 2>&1; status=$$?; \
	  grep 'missing plusarg' $(IDENT_FAULTS)/missing/sim.log; \
	  if [ $$status -ne 0 ] && grep -q "missing plusarg +ident=HEX, IDENT's expected value" $(IDENT_FAULTS)/missing/sim.log \
	      && ! grep -Eq 'passed, [0-9]+ failed' $(IDENT_FAULTS)/missing/sim.log; then \
	    echo "$@: fault found"; \
	  else \
	    echo "$@: fault missed (exit $$status)"; exit 1; \
	  fi

# Sign-off of every level
#
# The earlier releases' layouts come first, side by side in one step (layout-releases): 1.0.1's
# for both levels' frozen checks, 1.2's and 1.2.1's, 1.3's and 1.4's for the spare ledger. The
# top is laid out from its RTL, the tile's views and the hand-off package are built, and each
# level is signed off whole, the tile first since the top's run reads the tile's, then the
# power of the 1.0 GHz part. The masks are not compared, since every layer of a new base is new
# (the comparison serves a metal-only revision, and its planted faults still run).
# The own checks, the power census and the census of the repair's hold buffers on the two
# sign-off runs, the reset check from an unknown state, the scan shifts, the proofs and the
# own checks' planted faults follow. Every step runs even after one fails, and the target
# fails if any did. A sign-off run counts only with SIGNOFF PASS, since OPEN also exits 0.
# Each step's output also goes to build/owncheck/signoff/STEP.log, and steps.txt gives each
# step's time. A step that runs several builds lists each of them in STEP.steps, with its own
# log, and steps.txt takes those lines ahead of the step's own. SIGNOFF_FLAGS=--release runs
# the release bars.
SIGNOFF_LOGS := $(OWN_CHECKS)/signoff
SIGNOFF_JOBS ?= 8
# The flat sessions of a step run side by side, each at one corner and mode, in about 4 GB each.
SIGNOFF_PARALLEL_STEPS := flat-timing level-clocks clock-groups
SIGNOFF_SESSIONS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := layout-releases layout-tile layout-top scan-shift-routed-tile \
  scan-shift-top release signoff-run-tile signoff-run-top power-10 flat-timing level-clocks clock-groups tile-arrangement \
  routed-tile slvt-share spare-report-tile spare-report-top spare-ledger mask-compare ir-split power-census cts-hold-census \
  reset-xsim proofs own-check-faults
.PHONY: signoff signoff-run-tile signoff-run-top scan-shift-routed-tile layout-tile layout-top

layout-tile: final-tile views-tile
layout-top: final-top

# Earlier releases' layouts, side by side
#
# Each release's layout is built by its own tree from git and needs nothing of the others but
# release 1.2.1's, which starts from release 1.2's top. Each inner flow lays out at NUM_CORES = 4,
# which its settings give and the command line pins, and its scripts run at 4 threads, so three
# builds side by side stay within 12 of the 15 cores. An inner make runs with -j1, so that it
# keeps out of this make's job slots and builds one stage at a time, as the release runs did.
LAYOUT_RELEASES := layout-base12 layout-base layout-release13 layout-release14 layout-release121
LAYOUT_RELEASE_JOBS ?= 3
LAYOUT_RELEASE_CORES := 4
LAYOUT_RELEASE_BUILDS := $(addprefix build-,$(LAYOUT_RELEASES))
.PHONY: layout-releases $(LAYOUT_RELEASE_BUILDS)

$(LAYOUT_RELEASE_BUILDS): build-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j1 $* NUM_CORES=$(LAYOUT_RELEASE_CORES) > $(SIGNOFF_LOGS)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then result=pass; else result=FAIL; fi; \
	  printf '%-24s %-6s %d\n' $* $$result $$(($$(date +%s) - start)) > $(SIGNOFF_LOGS)/$*.step; \
	  echo "==== $*: $$result"; tail -3 $(SIGNOFF_LOGS)/$*.log; exit $$status

build-layout-release121: build-layout-base12

# A build that did not run, since one that it needs failed, is listed as failed.
layout-releases:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(foreach build,$(LAYOUT_RELEASES),$(SIGNOFF_LOGS)/$(build).step) $(SIGNOFF_LOGS)/$@.steps
	@$(MAKE) --no-print-directory -k -j $(LAYOUT_RELEASE_JOBS) $(LAYOUT_RELEASE_BUILDS); status=$$?; \
	  for build in $(LAYOUT_RELEASES); do \
	    cat $(SIGNOFF_LOGS)/$$build.step 2>/dev/null || printf '%-24s %-6s %s\n' $$build FAIL 0; \
	  done > $(SIGNOFF_LOGS)/$@.steps; \
	  echo "==== layout-releases"; cat $(SIGNOFF_LOGS)/$@.steps; \
	  ! grep -q ' FAIL ' $(SIGNOFF_LOGS)/$@.steps && [ $$status -eq 0 ]

# $(call signoff_run,CONFIGURATION)
define signoff_run
signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(basename $(notdir $(1))).run 2>&1; status=$$?; \
  tail -3 $(SIGNOFF_LOGS)/$(basename $(notdir $(1))).run; \
  [ $$status -eq 0 ] && tail -1 $(SIGNOFF_LOGS)/$(basename $(notdir $(1))).run | grep -q '^SIGNOFF PASS'
endef

signoff-run-tile:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_run,signoff/tile.toml)

signoff-run-top:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_run,signoff/wallaroo.toml)

# Power of the 1.0 GHz part
#
# The whole runs judge power in func11, the 1.1 GHz grade. The 1.0 GHz part's power comes from
# a power-only run of each level in func on the same layouts, each into a folder of its own. The
# tile runs first, and its figure is written for the top's configuration, which includes it as
# each tile copy's power. A level passes only if its power check does, since the verdict of a
# partial run is PARTIAL.
POWER10_RUNS := build/signoff
POWER10_TILE_MW := $(POWER10_RUNS)/tile_power10_macro.toml
.PHONY: power-10 power-10-tile power-10-top

power-10:
	@$(MAKE) --no-print-directory power-10-tile && $(MAKE) --no-print-directory power-10-top

# $(call power10_run,LEVEL)
define power10_run
@mkdir -p $(SIGNOFF_LOGS)
@signoff run signoff/$(1)_power10.toml --only power --out $(POWER10_RUNS)/$(1)_power10 -j $(SIGNOFF_JOBS) \
  > $(SIGNOFF_LOGS)/$(1)_power10.run 2>&1; status=$$?; \
  tail -3 $(SIGNOFF_LOGS)/$(1)_power10.run; \
  python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))["checks"]["power"]; \
    total = " ".join(item["text"] for item in power["items"] if item["name"] == "total") or "no total"; \
    print("power 1.0 GHz:", sys.argv[2], power["status"].upper() + ",", total); \
    sys.exit(power["status"] != "pass")' $(POWER10_RUNS)/$(1)_power10/report.json $(1) && [ $$status -eq 0 ] \
  || { echo "power 1.0 GHz: $(1) FAIL, no passing power check in $(POWER10_RUNS)/$(1)_power10 (exit $$status)"; exit 1; }
endef

power-10-tile:
	@rm -f $(POWER10_TILE_MW)
	$(call power10_run,tile)
	@python3 -c 'import json, sys; figure = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  open(sys.argv[2], "w").write(f"# Written by make power-10-tile from {sys.argv[1]}\n[power]\nmacro_mw.tile = {figure:.6f}\n")' \
	  $(POWER10_RUNS)/tile_power10/report.json $(POWER10_TILE_MW)

power-10-top:
	$(call power10_run,wallaroo)

scan-shift-routed-tile:
	$(MAKE) --no-print-directory scan-shift-tile NETLIST=$(TILE_DEF)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@printf '%-24s %-6s %s\n' step result seconds > $(SIGNOFF_LOGS)/steps.txt
	@for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  start=$$(date +%s); \
	  rm -f $(SIGNOFF_LOGS)/$$step.steps; \
	  jobs=1; case " $(SIGNOFF_PARALLEL_STEPS) " in *" $$step "*) jobs=$(SIGNOFF_SESSIONS);; esac; \
	  { $(MAKE) --no-print-directory -k -j $$jobs $$step; echo $$? > $(SIGNOFF_LOGS)/$$step.status; } 2>&1 | tee $(SIGNOFF_LOGS)/$$step.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status)" = 0 ]; then result=pass; else result=FAIL; fi; \
	  if [ -f $(SIGNOFF_LOGS)/$$step.steps ]; then cat $(SIGNOFF_LOGS)/$$step.steps >> $(SIGNOFF_LOGS)/steps.txt; fi; \
	  printf '%-24s %-6s %d\n' $$step $$result $$(($$(date +%s) - start)) >> $(SIGNOFF_LOGS)/steps.txt; \
	done
	@echo "==== summary"
	@cat $(SIGNOFF_LOGS)/steps.txt
	@passed=$$(grep -c ' pass ' $(SIGNOFF_LOGS)/steps.txt); failed=$$(grep -c ' FAIL ' $(SIGNOFF_LOGS)/steps.txt); \
	  echo "signoff: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]
