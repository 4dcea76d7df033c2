# Masks of the top: every GDS layer of this top against the release before it
#
# Release 1.3 is a new base, laid out again from the RTL, so every layer may change, and the
# comparison against release 1.2.1's top (layout-release121) lists each layer as changed or
# unchanged. A metal-only revision sets MASKS_MODE to metal-only and MASKS_BEFORE to its base's
# GDS, and then a layer outside M1 to M9 and V1 to V8 that changes fails. In both modes a layer
# in one file only, a file that can't be read or a comparison that stops fails.

MASKS_MODE ?= new-base
MASKS_BEFORE ?= build/rel121/final.gds
MASKS_AFTER ?= build/wallaroo/final.gds
MASKS_OUT ?= build/masks
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_COMPARE = $(MASKS_PYTHON) flow/mask_compare.py --threads 4
masks_mode = $(if $(filter new-base,$(1)),--new-base,$(if $(filter metal-only,$(1)),,$(error MASKS_MODE is new-base or metal-only, not $(1))))

.PHONY: mask-compare mask-compare-fault

mask-compare:
	mkdir -p $(MASKS_OUT)
	@$(MASKS_COMPARE) $(call masks_mode,$(MASKS_MODE)) $(MASKS_BEFORE) $(MASKS_AFTER) \
	  --rst $(MASKS_OUT)/masks.rst --json $(MASKS_OUT)/masks.json > $(MASKS_OUT)/compare.log 2>&1; status=$$?; \
	  grep -v ' unchanged *$$' $(MASKS_OUT)/compare.log; exit $$status

# Planted copies of release 1.2's top GDS
#
# Each copy holds one change, and the comparison must give the status and the changed
# layers written beside it. Exit status 1 is a base layer changed, 2 a layer in one file
# only, 4 a file that can't be read and 8 a comparison that stopped. The copies are judged
# in the metal-only mode first, then in the new base's, where a changed gate layer passes.
MASKS_FAULT := $(MASKS_OUT)/fault
MASKS_FAULT_BEFORE ?= build/base12/wallaroo.gds
MASKS_PLANT = $(MASKS_PYTHON) flow/mask_plant.py $(MASKS_FAULT_BEFORE)

# $(call mask_fault,NAME,PLANT,EXPECT[,MODE])
define mask_fault
$(MASKS_PLANT) $(MASKS_FAULT)/$(1).gds $(2) > $(MASKS_FAULT)/$(1).plant.log 2>&1 \
  || { cat $(MASKS_FAULT)/$(1).plant.log; exit 1; }; \
$(MASKS_COMPARE) $(call masks_mode,$(or $(4),metal-only)) $(MASKS_FAULT_BEFORE) $(MASKS_FAULT)/$(1).gds \
  --json $(MASKS_FAULT)/$(1).json > $(MASKS_FAULT)/$(1).log 2>&1; actual=$$?; \
$(MASKS_PYTHON) flow/mask_expect.py $(1) $(MASKS_FAULT)/$(1).log --actual $$actual $(3) || status=1; \
rm -f $(MASKS_FAULT)/$(1).gds
endef

# $(call mask_cut,NAME[,MODE])
define mask_cut
$(MASKS_PLANT) $(MASKS_FAULT)/$(1).gds --reorder > /dev/null && truncate -s 1000000 $(MASKS_FAULT)/$(1).gds; \
$(MASKS_COMPARE) $(call masks_mode,$(or $(2),metal-only)) $(MASKS_FAULT_BEFORE) $(MASKS_FAULT)/$(1).gds \
  > $(MASKS_FAULT)/$(1).log 2>&1; actual=$$?; \
$(MASKS_PYTHON) flow/mask_expect.py $(1) $(MASKS_FAULT)/$(1).log --actual $$actual --status 4 \
  --reason 'could not read $(MASKS_FAULT)/$(1).gds' || status=1; \
rm -f $(MASKS_FAULT)/$(1).gds
endef

BASE_REASON := '^mask compare: FAIL, base layer '

mask-compare-fault:
	rm -rf $(MASKS_FAULT)
	mkdir -p $(MASKS_FAULT)
	@status=0; \
	$(call mask_fault,gate,--add-box 7/0,--status 1 --json $(MASKS_FAULT)/gate.json \
	  --changed 'Gate drawing 7/0' --only-changed --reason $(BASE_REASON)'Gate drawing 7/0 changed$$'); \
	$(call mask_fault,moved,--move,--status 1 --json $(MASKS_FAULT)/moved.json \
	  --changed 'Active drawing 11/0' --changed 'Gate drawing 7/0' --changed 'BOUNDARY drawing 100/0' \
	  --reason $(BASE_REASON)); \
	$(call mask_fault,tile,--add-box 7/0 --cell tile,--status 1 --json $(MASKS_FAULT)/tile.json \
	  --changed 'Gate drawing 7/0' --only-changed --reason $(BASE_REASON)'Gate drawing 7/0 changed$$'); \
	$(call mask_fault,master,--add-box 11/0 --cell DECAPx10_ASAP7_75t_R,--status 1 --json $(MASKS_FAULT)/master.json \
	  --changed 'Active drawing 11/0' --only-changed --reason $(BASE_REASON)'Active drawing 11/0 changed$$'); \
	$(call mask_fault,sram,--move --master fakeram_256x128 --dx 1,--status 1 --json $(MASKS_FAULT)/sram.json \
	  --changed 'fakeram_256x128 (no geometry) placements' --only-changed --reason $(BASE_REASON)'fakeram_256x128 '); \
	$(call mask_fault,layer,--add-box 99/0,--status 2 --reason 'SRAMDRC drawing 99/0 is only in after$$'); \
	$(call mask_fault,metal,--add-box 40/0,--status 0 --json $(MASKS_FAULT)/metal.json \
	  --changed 'M4 drawing 40/0' --only-changed); \
	$(call mask_fault,stream,--reorder,--status 0 --json $(MASKS_FAULT)/stream.json --only-changed); \
	$(call mask_fault,rewrite,--rewrite,--status 0 --json $(MASKS_FAULT)/rewrite.json --only-changed); \
	$(call mask_cut,cut); \
	$(call mask_fault,base_layer,--add-box 7/0,--status 0 --json $(MASKS_FAULT)/base_layer.json \
	  --changed 'Gate drawing 7/0' --only-changed,new-base); \
	$(call mask_fault,base_one_file,--add-box 99/0,--status 2 --reason 'SRAMDRC drawing 99/0 is only in after$$',new-base); \
	$(call mask_cut,base_cut,new-base); \
	exit $$status
