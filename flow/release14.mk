# Release 1.4's tile and top, laid out again from their own tree
#
# Release 1.5 is a new base of both levels, so the spare ledger's 1.4 column and the
# comparisons with 1.4 need 1.4's layouts, which this tree no longer builds. The inner tree
# lays out its tile and its top as run r36 did.

REL14_COMMIT := 9794660
REL14_BUILD := build/rel14
REL14_SOURCE := $(REL14_BUILD)/source
REL14_ID := $(shell git rev-parse --verify --quiet '$(REL14_COMMIT)^{commit}' 2>/dev/null)

# Checksums of release 1.4's DEFs in run r36
REL14_TOP_SHA256 := e9e8d3c56dde0133be9c72ed7ec4ce4cac1d5c5826ea58b0a39b8dd92f4d1288
REL14_TILE_SHA256 := 5608938921749ff9a3d694d53068e44c61bd80b69cdcc514f484eac2f90552db

.PHONY: layout-release14

layout-release14: $(REL14_BUILD)/wallaroo.def $(REL14_BUILD)/tile.def
	@top=$$(sha256sum < $(REL14_BUILD)/wallaroo.def | cut -d' ' -f1); \
	  tile=$$(sha256sum < $(REL14_BUILD)/tile.def | cut -d' ' -f1); \
	  echo "release 1.4: top DEF $$top, tile DEF $$tile"; \
	  [ "$$top" = $(REL14_TOP_SHA256) ] || { echo "release 1.4: FAIL, the top's DEF differs from run r36's"; exit 1; }; \
	  [ "$$tile" = $(REL14_TILE_SHA256) ] || { echo "release 1.4: FAIL, the tile's DEF differs from run r36's"; exit 1; }; \
	  echo "release 1.4: both DEFs equal run r36's"

$(STAMPS)/rel14_source: FORCE
	@test -n "$(REL14_ID)" || { echo "release 1.4: commit $(REL14_COMMIT) (REL14_COMMIT) is not in this clone"; exit 1; }
	$(call stamp,,$(REL14_COMMIT) $(REL14_ID))

$(REL14_SOURCE)/Makefile: $(STAMPS)/rel14_source
	rm -rf $(REL14_SOURCE)
	mkdir -p $(REL14_SOURCE)
	git archive $(REL14_ID) | tar -x -m -C $(REL14_SOURCE)

$(REL14_BUILD)/wallaroo.def $(REL14_BUILD)/tile.def &: $(REL14_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(REL14_SOURCE) layout-tile layout-top > $(REL14_BUILD)/layout.log 2>&1 \
	  || { tail -30 $(REL14_BUILD)/layout.log; exit 1; }
	cp $(REL14_SOURCE)/build/wallaroo/final.def $(REL14_BUILD)/wallaroo.def
	cp $(REL14_SOURCE)/build/tile/final.def $(REL14_BUILD)/tile.def
