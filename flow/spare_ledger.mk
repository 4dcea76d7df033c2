# Spare ledger: each level's spares, free or used, from its base layouts and their revisions
#
# A level's layouts are listed in order after its first base. An entry NAME=DEF is a
# metal-only revision of the base before it, and base:NAME=DEF is a later base, laid out
# again from the RTL. The release build points these at its own folders. The committed
# doc/spare_ledger.rst must equal what the layouts give now.

SPARE_LEDGER_BASE_RELEASE ?= 1.2
SPARE_LEDGER_BASE_TOP ?= build/base12/wallaroo.def
SPARE_LEDGER_BASE_TILE ?= build/base12/tile.def
SPARE_LEDGER_TOP ?= 1.2.1=build/rel121/final.def base:1.3=build/rel13/wallaroo.def base:1.4=build/rel14/wallaroo.def \
  base:1.5=build/base15/wallaroo.def 1.5.1=build/wallaroo/final.def
SPARE_LEDGER_TILE ?= base:1.4=build/rel14/tile.def base:1.5=build/tile/final.def
# LEVEL:REVISION:SPARE for a used spare that a revision frees on purpose
SPARE_LEDGER_RELEASED ?=

SPARE_LEDGER_DOC := doc/spare_ledger.rst
SPARE_LEDGER_OUT := build/spares/spare_ledger.rst

SPARE_LEDGER_LEFS := $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

ledger_layouts = $(foreach item,$(2),$(if $(filter base:%,$(item)),--base $(1) $(subst =, ,$(item:base:%=%)),--revision $(1) $(subst =, ,$(item))))
ledger_released = $(foreach item,$(1),--release $(subst :, ,$(item)))
SPARE_LEDGER = python3 scripts/spare_ledger.py $(SPARE_LEDGER_LEFS) --base-release $(SPARE_LEDGER_BASE_RELEASE) \
  --level tile $(SPARE_LEDGER_BASE_TILE) $(call ledger_layouts,tile,$(SPARE_LEDGER_TILE)) \
  --level wallaroo $(SPARE_LEDGER_BASE_TOP) $(call ledger_layouts,wallaroo,$(SPARE_LEDGER_TOP)) \
  $(call ledger_released,$(SPARE_LEDGER_RELEASED))

.PHONY: spare-ledger spare-ledger-doc spare-ledger-fault

spare-ledger:
	$(SPARE_LEDGER) --output $(SPARE_LEDGER_OUT)
	@if diff -u $(SPARE_LEDGER_DOC) $(SPARE_LEDGER_OUT) > $(SPARE_LEDGER_OUT).diff; then \
	  echo "spare ledger: $(SPARE_LEDGER_DOC) matches the layouts"; \
	else \
	  head -40 $(SPARE_LEDGER_OUT).diff; \
	  echo "spare ledger: FAIL, $(SPARE_LEDGER_DOC) differs from $(SPARE_LEDGER_OUT), which the layouts give"; exit 1; \
	fi

# Rewrites the committed ledger from the same layouts, to commit with them
spare-ledger-doc:
	$(SPARE_LEDGER) --output $(SPARE_LEDGER_DOC)

# Faults for the ledger
# Each is a copy of the tile's base under build/spares/ledger_faults, given as a revision,
# and the ledger must fail on it for the reason named: a DEF cut short, a spare moved by a
# site, a spare renamed away, and a spare whose input is moved onto the net at the group
# flop's SI in one revision and is free in the next. The last must pass once the later
# revision is named as freeing it. The wired copy given as a later base must fail too,
# since a base has every spare free.
SPARE_LEDGER_FAULTS := build/spares/ledger_faults
SPARE_LEDGER_FAULT_BASE ?= $(SPARE_LEDGER_BASE_TILE)
ledger_fault_run = python3 scripts/spare_ledger.py $(SPARE_LEDGER_LEFS) --level tile $(SPARE_LEDGER_FAULT_BASE) \
  $(2) --output $(SPARE_LEDGER_FAULTS)/$(1).rst > $(SPARE_LEDGER_FAULTS)/$(1).log 2>&1

# $(call expect_ledger_fault,NAME,ARGUMENTS,PROBLEM)
define expect_ledger_fault
@$(call ledger_fault_run,$(1),$(2)); status=$$?; \
if [ $$status -ne 0 ] && grep -qF '$(3)' $(SPARE_LEDGER_FAULTS)/$(1).log; then \
  echo "spare ledger: fault $(1) found: $$(grep -F '$(3)' $(SPARE_LEDGER_FAULTS)/$(1).log | head -1)"; \
elif [ $$status -eq 0 ]; then \
  echo "spare ledger: fault $(1) missed"; exit 1; \
else \
  echo "spare ledger: fault $(1) failed the ledger for another reason"; tail -5 $(SPARE_LEDGER_FAULTS)/$(1).log; exit 1; \
fi
endef

LEDGER_CUT := $(SPARE_LEDGER_FAULTS)/cut_short.def
LEDGER_MOVED := $(SPARE_LEDGER_FAULTS)/moved.def
LEDGER_MISSING := $(SPARE_LEDGER_FAULTS)/missing.def
LEDGER_WIRED := $(SPARE_LEDGER_FAULTS)/wired.def

spare-ledger-fault:
	mkdir -p $(SPARE_LEDGER_FAULTS)
	head -n $$(($$(grep -n '^NETS ' $(SPARE_LEDGER_FAULT_BASE) | cut -d: -f1) + 1000)) $(SPARE_LEDGER_FAULT_BASE) > $(LEDGER_CUT)
	awk '/^ *- spare_g03_c05 / { $$(NF - 4) += 54 } { print }' $(SPARE_LEDGER_FAULT_BASE) > $(LEDGER_MOVED)
	sed -e 's/\<spare_g03_c08\>/spare_x03_c08/g' $(SPARE_LEDGER_FAULT_BASE) > $(LEDGER_MISSING)
	sed -e '/^    - spare_g03_low /,/;/s/ ( spare_g03_c10 A )//' \
	  -e 's/( spare_g03_c00 SI )/& ( spare_g03_c10 A )/' $(SPARE_LEDGER_FAULT_BASE) > $(LEDGER_WIRED)
	@for copy in $(LEDGER_CUT) $(LEDGER_MOVED) $(LEDGER_MISSING) $(LEDGER_WIRED); do \
	  ! cmp -s $(SPARE_LEDGER_FAULT_BASE) $$copy || { echo "spare ledger: $$copy is no fault"; exit 1; }; \
	done
	$(call expect_ledger_fault,cut_short,--revision tile 9.1 $(LEDGER_CUT),has no END)
	$(call expect_ledger_fault,moved,--revision tile 9.1 $(LEDGER_MOVED),spare spare_g03_c05 was)
	$(call expect_ledger_fault,missing,--revision tile 9.1 $(LEDGER_MISSING),spare spare_g03_c08 of the base is missing)
	$(call expect_ledger_fault,free_again,--revision tile 9.1 $(LEDGER_WIRED) --revision tile 9.2 $(SPARE_LEDGER_FAULT_BASE),spare spare_g03_c10$(comma) used since 9.1$(comma) is free again)
	$(call expect_ledger_fault,used_in_base,--base tile 9.3 $(LEDGER_WIRED),$(LEDGER_WIRED): spare_g03_c10/A is on)
	@$(call ledger_fault_run,freed,--revision tile 9.1 $(LEDGER_WIRED) --revision tile 9.2 $(SPARE_LEDGER_FAULT_BASE) \
	  --release tile 9.2 spare_g03_c10) && grep -q 'freed in 9.2' $(SPARE_LEDGER_FAULTS)/freed.rst \
	  && echo "spare ledger: spare_g03_c10 freed on purpose in 9.2 passes" \
	  || { echo "spare ledger: spare_g03_c10 freed on purpose failed"; tail -5 $(SPARE_LEDGER_FAULTS)/freed.log; exit 1; }
