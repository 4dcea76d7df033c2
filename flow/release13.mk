# Release 1.3's tile and top, laid out again from their own tree
#
# Release 1.4 is a new base of both levels, so the spare ledger's 1.3 column and the
# comparisons with 1.3 need 1.3's layouts, which this tree no longer builds. The inner tree
# lays out its tile and its top as run r31 did.

REL13_COMMIT := 291c848
REL13_BUILD := build/rel13
REL13_SOURCE := $(REL13_BUILD)/source
REL13_ID := $(shell git rev-parse --verify --quiet '$(REL13_COMMIT)^{commit}' 2>/dev/null)

# Checksums of release 1.3's DEFs in run r31
REL13_TOP_SHA256 := 95e3f4ada8345f2b07ee0538ad985ed0646a1db3dc28f199fdafc6ff2f2cfa34
REL13_TILE_SHA256 := ebafb3f3e72f87f5466170f12244c0b2dc302dd56ab1a1b3e2cd55b7e2db583d

.PHONY: layout-release13

layout-release13: $(REL13_BUILD)/wallaroo.def $(REL13_BUILD)/tile.def
	@top=$$(sha256sum < $(REL13_BUILD)/wallaroo.def | cut -d' ' -f1); \
	  tile=$$(sha256sum < $(REL13_BUILD)/tile.def | cut -d' ' -f1); \
	  echo "release 1.3: top DEF $$top, tile DEF $$tile"; \
	  [ "$$top" = $(REL13_TOP_SHA256) ] || { echo "release 1.3: FAIL, the top's DEF differs from run r31's"; exit 1; }; \
	  [ "$$tile" = $(REL13_TILE_SHA256) ] || { echo "release 1.3: FAIL, the tile's DEF differs from run r31's"; exit 1; }; \
	  echo "release 1.3: both DEFs equal run r31's"

$(STAMPS)/rel13_source: FORCE
	@test -n "$(REL13_ID)" || { echo "release 1.3: commit $(REL13_COMMIT) (REL13_COMMIT) is not in this clone"; exit 1; }
	$(call stamp,,$(REL13_COMMIT) $(REL13_ID))

$(REL13_SOURCE)/Makefile: $(STAMPS)/rel13_source
	rm -rf $(REL13_SOURCE)
	mkdir -p $(REL13_SOURCE)
	git archive $(REL13_ID) | tar -x -m -C $(REL13_SOURCE)

$(REL13_BUILD)/wallaroo.def $(REL13_BUILD)/tile.def &: $(REL13_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(REL13_SOURCE) layout-tile layout-top > $(REL13_BUILD)/layout.log 2>&1 \
	  || { tail -30 $(REL13_BUILD)/layout.log; exit 1; }
	cp $(REL13_SOURCE)/build/wallaroo/final.def $(REL13_BUILD)/wallaroo.def
	cp $(REL13_SOURCE)/build/tile/final.def $(REL13_BUILD)/tile.def
