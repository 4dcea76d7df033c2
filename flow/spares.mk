# Spare cells: report of each level, its planted faults, a picture of the top's spares and
# the delays of the spare buffers
#
# The report counts each level's spares and checks them (group mix, tie nets, open outputs,
# fixed places) on the placed and the final layout, and the two lists of spares must be
# equal, so no spare moved or changed cell after placement. The final layout may be a
# revision, whose spares in use the committed ledger gives: those must be wired and the
# rest still tied and open.

SPARES_OUT := build/spares
SPARE_VOLTAGE := 0.70
TYPICAL_LIBS := $(strip $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
SPARE_TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_TOP_LEFS = $(SPARE_TILE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_VIEWS_DIR)/tile.lef
SPARE_TOP_LIBS = $(TYPICAL_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS_DIR)/tile_typical.lib

SPARE_TILE_PLACED ?= build/tile/results/asap7/tile/base/3_3_place_gp.def
SPARE_TILE_FINAL ?= build/tile/final.def
SPARE_TILE_REVISION ?= 1.2
# The top is the 1.3 base, placed in this build. A later metal-only revision keeps its base's
# placement, so it names the base build's placed database here and its own column of the
# ledger as SPARE_TOP_REVISION, whose used spares the report then expects wired.
SPARE_TOP_PLACED_DB ?= build/wallaroo_pnr/results/asap7/wallaroo/base/3_3_place_gp.odb
SPARE_TOP_PLACED_DEF ?= $(SPARES_OUT)/wallaroo/placed.def
SPARE_TOP_FINAL ?= build/wallaroo/final.def
SPARE_TOP_REVISION ?= 1.3
SPARE_LEDGER_FILE ?= doc/spare_ledger.rst
SPARE_TILE_USED ?= $(SPARES_OUT)/tile/used_$(SPARE_TILE_REVISION).txt
SPARE_TOP_USED ?= $(SPARES_OUT)/wallaroo/used_$(SPARE_TOP_REVISION).txt

.PHONY: spare-report-tile spare-report-top spare-report-fault spare-picture spare-delays

# Spares in use in a level's layout, from the committed ledger
# $(call spare_used,LEVEL,REVISION)
spare_used = python3 scripts/spare_ledger.py --used $(SPARE_LEDGER_FILE) $(1) $(2) --output $@

$(SPARES_OUT)/tile/used_%.txt: $(SPARE_LEDGER_FILE) scripts/spare_ledger.py
	$(call spare_used,tile,$*)

$(SPARES_OUT)/wallaroo/used_%.txt: $(SPARE_LEDGER_FILE) scripts/spare_ledger.py
	$(call spare_used,wallaroo,$*)

# $(call spare_report,DEF,LEFS,LIBS,SDC,CONFIG,OUTPUT[,USED LIST])
define spare_report
LAYOUT_DEF=$(1) LAYOUT_LEFS="$(2)" LAYOUT_LIBS="$(3)" LAYOUT_SDC=$(4) LAYOUT_VOLTAGE=$(SPARE_VOLTAGE) \
  SPARE_CONFIG=$(5) SPARE_LIST=$(6).txt SPARE_USED=$(7) openroad -exit -no_init -no_splash -threads 4 \
  signoff/scripts/spare_report.tcl > $(6).log 2>&1; status=$$?; \
  grep '^spare report' $(6).log || tail -20 $(6).log; \
  [ $$status -eq 0 ] && tail -1 $(6).log | grep -q '^spare report: PASS'
endef

# $(call same_spares,PLACED LIST,FINAL LIST)
define same_spares
if cmp -s $(1) $(2); then \
  echo "spare report: the final layout has the placed layout's $$(wc -l < $(2)) spares, each in its cell, place and orientation"; \
else \
  echo "spare report: FAIL, the spares differ between placement and the final layout:"; diff $(1) $(2) | head -20; exit 1; \
fi
endef

spare-report-tile: $(SPARE_TILE_PLACED) $(SPARE_TILE_FINAL) $(SPARE_TILE_USED)
	mkdir -p $(SPARES_OUT)/tile
	@$(call spare_report,$(SPARE_TILE_PLACED),$(SPARE_TILE_LEFS),$(TYPICAL_LIBS),constraints/tile_func.sdc,flow/tile/config.mk,$(SPARES_OUT)/tile/placed)
	@$(call spare_report,$(SPARE_TILE_FINAL),$(SPARE_TILE_LEFS),$(TYPICAL_LIBS),constraints/tile_func.sdc,flow/tile/config.mk,$(SPARES_OUT)/tile/final,$(SPARE_TILE_USED))
	@$(call same_spares,$(SPARES_OUT)/tile/placed.txt,$(SPARES_OUT)/tile/final.txt)

# The top's placement is kept as a database only, so its DEF is written here.
$(SPARES_OUT)/wallaroo/placed.def: $(SPARE_TOP_PLACED_DB)
	mkdir -p $(@D)
	VIEW_DB=$< VIEW_DEF=$@ $(RUN_LAYOUT_TCL) flow/wallaroo/write_def.tcl > $(@D)/placed_def.log 2>&1 \
	  || (tail -20 $(@D)/placed_def.log; exit 1)

spare-report-top: $(SPARE_TOP_PLACED_DEF) $(SPARE_TOP_FINAL) $(SPARE_TOP_USED)
	mkdir -p $(SPARES_OUT)/wallaroo
	@$(call spare_report,$(SPARE_TOP_PLACED_DEF),$(SPARE_TOP_LEFS),$(SPARE_TOP_LIBS),constraints/wallaroo_func.sdc,flow/wallaroo/config.mk,$(SPARES_OUT)/wallaroo/placed)
	@$(call spare_report,$(SPARE_TOP_FINAL),$(SPARE_TOP_LEFS),$(SPARE_TOP_LIBS),constraints/wallaroo_func.sdc,flow/wallaroo/config.mk,$(SPARES_OUT)/wallaroo/final,$(SPARE_TOP_USED))
	@$(call same_spares,$(SPARES_OUT)/wallaroo/placed.txt,$(SPARES_OUT)/wallaroo/final.txt)

# Faults for the report
# Each copy of the tile's final layout holds one fault, which the report must name: a spare
# left movable, a spare input cut from its tie net, a spare wired onto the net at its group
# flop's SI that the ledger gives as free, and a spare that a ledger gives as used but is
# still tied and open.
SPARE_FAULTS := $(SPARES_OUT)/faults

# $(call expect_spare_fault,NAME,SED SCRIPT,PROBLEM[,USED LIST])
define expect_spare_fault
sed -e $(2) $(SPARE_TILE_FINAL) > $(SPARE_FAULTS)/$(1).def
$(if $(4),,! cmp -s $(SPARE_TILE_FINAL) $(SPARE_FAULTS)/$(1).def)
@if ( $(call spare_report,$(SPARE_FAULTS)/$(1).def,$(SPARE_TILE_LEFS),$(TYPICAL_LIBS),constraints/tile_func.sdc,flow/tile/config.mk,$(SPARE_FAULTS)/$(1),$(4)) ) > /dev/null; then \
  echo "spare report: fault $(1) missed"; exit 1; \
elif grep -qF '$(3)' $(SPARE_FAULTS)/$(1).log; then \
  echo "spare report: fault $(1) found: $$(grep -F '$(3)' $(SPARE_FAULTS)/$(1).log)"; \
else \
  echo "spare report: fault $(1) failed the report for another reason"; tail -5 $(SPARE_FAULTS)/$(1).log; exit 1; \
fi
endef

SPARE_MOVABLE := 's/^\(    - spare_g03_c05 .*\) + FIXED /\1 + PLACED /'
SPARE_CUT_INPUT := '/^    - spare_g03_low /,/;/s/ ( spare_g03_c08 A )//'
SPARE_WIRED := '/^    - spare_g03_low /,/;/s/ ( spare_g03_c10 A )//; s/( spare_g03_c00 SI )/& ( spare_g03_c10 A )/'
SPARE_UNCHANGED := 's/^$$//'

spare-report-fault: $(SPARE_TILE_FINAL)
	mkdir -p $(SPARE_FAULTS)
	$(call expect_spare_fault,movable,$(SPARE_MOVABLE),spare_g03_c05 is PLACED)
	$(call expect_spare_fault,cut_input,$(SPARE_CUT_INPUT),spare_g03_c08/A is on no net)
	$(call expect_spare_fault,wired_free,$(SPARE_WIRED),spare_g03_c10 is wired$(comma) but the ledger gives it as free)
	printf '# planted: a spare given as used that is still tied\nspare_g03_c11 BUFx2_ASAP7_75t_R\n' > $(SPARE_FAULTS)/listed_tied.txt
	$(call expect_spare_fault,listed_tied,$(SPARE_UNCHANGED),spare_g03_c11 is given as used in the ledger$(comma) but is still tied,$(SPARE_FAULTS)/listed_tied.txt)

# Picture of the top's spares, with the macros for orientation
spare-picture: $(SPARES_OUT)/wallaroo_spares.png

$(SPARES_OUT)/wallaroo_spares.png: $(SPARE_TOP_FINAL) signoff/scripts/spare_picture.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$< LAYOUT_LEFS="$(SPARE_TOP_LEFS)" LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 signoff/scripts/spare_picture.tcl > $(@D)/spare_picture.log 2>&1 \
	  || (tail -20 $(@D)/spare_picture.log; exit 1)
	grep '^spare picture:' $(@D)/spare_picture.log

# Delays of the spare buffers against the kit's HB delay cells, which the flow bars
spare-delays:
	mkdir -p $(SPARES_OUT)/delays
	@for corner in FF SS; do \
	  DELAY_LIBS="$$(ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$${corner}_nldm_*.lib*)" \
	    DELAY_CORNER=$$corner DELAY_DIR=$(SPARES_OUT)/delays sta -no_splash -exit signoff/scripts/spare_delays.tcl \
	    > $(SPARES_OUT)/delays/$$corner.log 2>&1; \
	  grep '^spare delays' $(SPARES_OUT)/delays/$$corner.log || { tail -5 $(SPARES_OUT)/delays/$$corner.log; exit 1; }; \
	done

# Picture of the top's revision: the spares that the ledger gives as used, labelled, and the
# nets that the revision's report names as rerouted, among the macros. REVISION_NETS may also
# be a plain list of net names.
REVISION_DEF ?= $(SPARE_TOP_FINAL)
REVISION_NETS ?= build/wallaroo_pnr/results/asap7/wallaroo/metal_eco/6_1_fill.rpt
REVISION_USED ?= $(SPARE_TOP_USED)

.PHONY: revision-picture revision-picture-fault

revision-picture: $(SPARES_OUT)/wallaroo_revision.png

# $(call revision_picture,DEF,NETS,USED LIST,IMAGE,LOG)
define revision_picture
LAYOUT_DEF=$(1) LAYOUT_LEFS="$(SPARE_TOP_LEFS)" LAYOUT_IMAGE=$(4) REVISION_USED=$(3) REVISION_NETS=$(2) \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 4 signoff/scripts/revision_picture.tcl > $(5) 2>&1
endef

$(SPARES_OUT)/wallaroo_revision.png: $(REVISION_DEF) $(REVISION_NETS) $(REVISION_USED) signoff/scripts/revision_picture.tcl
	mkdir -p $(@D)
	@$(call revision_picture,$(REVISION_DEF),$(REVISION_NETS),$(REVISION_USED),$@,$(@D)/revision_picture.log); status=$$?; \
	  grep '^revision picture:' $(@D)/revision_picture.log || tail -20 $(@D)/revision_picture.log; \
	  [ $$status -eq 0 ] && [ -s $@ ] && ! grep -q '^revision picture: FAIL' $(@D)/revision_picture.log

# The picture must stop on a report line it cannot read, and on a report that wires a spare
# which the ledger gives as free (here with an empty ledger list).
REVISION_FAULTS := $(SPARES_OUT)/revision_faults

# $(call expect_picture_fault,NAME,REPORT LINE,PROBLEM)
define expect_picture_fault
printf '%s\n' '$(2)' > $(REVISION_FAULTS)/$(1).rpt
@$(call revision_picture,$(REVISION_DEF),$(REVISION_FAULTS)/$(1).rpt,$(REVISION_FAULTS)/none.txt,$(REVISION_FAULTS)/$(1).png,$(REVISION_FAULTS)/$(1).log); \
  if grep -qF 'revision picture: FAIL, $(3)' $(REVISION_FAULTS)/$(1).log && [ ! -e $(REVISION_FAULTS)/$(1).png ]; then \
    echo "revision picture: fault $(1) found: $$(grep '^revision picture: FAIL' $(REVISION_FAULTS)/$(1).log)"; \
  else \
    echo "revision picture: fault $(1) missed"; tail -5 $(REVISION_FAULTS)/$(1).log; exit 1; \
  fi
endef

revision-picture-fault: $(REVISION_DEF)
	rm -rf $(REVISION_FAULTS)
	mkdir -p $(REVISION_FAULTS)
	echo '# planted: no spare in use' > $(REVISION_FAULTS)/none.txt
	$(call expect_picture_fault,unread_line,spare report follows,cannot read line 1)
	$(call expect_picture_fault,free_spare,spare spare_g05_c06 (BUFx4_ASAP7_75t_R) drives u_tile_e0/clk from clknet_leaf_4_clk,the report wires spare spare_g05_c06)
