# Release 1.5's layouts from git, the start of release 1.5.1
#
# Release 1.5.1 is a metal-only revision of release 1.5's routed top, and the revision's frozen
# check holds it to that top. Release 1.5's whole tree, at BASE15_COMMIT, is built in
# build/base15/source as release 1.2's is (layout-base12), with its own tile, which must equal
# the tile that this tree builds. Both DEFs must equal those of release 1.5's run r39.
BASE15_COMMIT := 151fe14
BASE15_BUILD := build/base15
BASE15_SOURCE := $(BASE15_BUILD)/source
BASE15_ID := $(shell git rev-parse --verify --quiet '$(BASE15_COMMIT)^{commit}' 2>/dev/null)
BASE15_RESULTS := $(BASE15_SOURCE)/build/wallaroo_pnr/results/asap7/wallaroo/base
BASE15_FILES := tile.def wallaroo.def wallaroo.gds wallaroo.odb wallaroo_placed.odb bumps.toml

# Checksums of release 1.5's DEFs in run r39
BASE15_TOP_SHA256 := 95987a6508b5a475b3150a8328d8a110a177a32a00c947a0c45081f49a3eceee
BASE15_TILE_SHA256 := 29f0459beea9a70fda0df814e4e6f832d0548928757bcc599d287d6aad379248

.PHONY: layout-base15

layout-base15: $(addprefix $(BASE15_BUILD)/,$(BASE15_FILES))
	@top=$$(sha256sum < $(BASE15_BUILD)/wallaroo.def | cut -d' ' -f1); \
	  tile=$$(sha256sum < $(BASE15_BUILD)/tile.def | cut -d' ' -f1); \
	  echo "release 1.5: top DEF $$top, tile DEF $$tile"; \
	  [ "$$top" = $(BASE15_TOP_SHA256) ] || { echo "release 1.5: FAIL, the top's DEF differs from run r39's"; exit 1; }; \
	  [ "$$tile" = $(BASE15_TILE_SHA256) ] || { echo "release 1.5: FAIL, the tile's DEF differs from run r39's"; exit 1; }; \
	  echo "release 1.5: both DEFs equal run r39's"

$(STAMPS)/base15_source: FORCE
	@test -n "$(BASE15_ID)" || { echo "release 1.5: commit $(BASE15_COMMIT) (BASE15_COMMIT) is not in this clone"; exit 1; }
	$(call stamp,,$(BASE15_COMMIT) $(BASE15_ID))

$(BASE15_SOURCE)/Makefile: $(STAMPS)/base15_source
	rm -rf $(BASE15_SOURCE)
	mkdir -p $(BASE15_SOURCE)
	git archive $(BASE15_ID) | tar -x -m -C $(BASE15_SOURCE)

$(addprefix $(BASE15_BUILD)/,$(BASE15_FILES)) &: $(BASE15_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(BASE15_SOURCE) layout-tile layout-top > $(BASE15_BUILD)/layout.log 2>&1 \
	  || { tail -30 $(BASE15_BUILD)/layout.log; exit 1; }
	cp $(BASE15_SOURCE)/build/tile/final.def $(BASE15_BUILD)/tile.def
	cp $(BASE15_SOURCE)/build/wallaroo/final.def $(BASE15_BUILD)/wallaroo.def
	cp $(BASE15_SOURCE)/build/wallaroo/final.gds $(BASE15_BUILD)/wallaroo.gds
	cp $(BASE15_RESULTS)/6_final.odb $(BASE15_BUILD)/wallaroo.odb
	cp $(BASE15_RESULTS)/3_3_place_gp.odb $(BASE15_BUILD)/wallaroo_placed.odb
	cp $(BASE15_RESULTS)/bumps.toml $(BASE15_BUILD)/bumps.toml
