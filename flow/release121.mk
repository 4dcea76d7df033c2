# Release 1.2.1's top, laid out again from its own tree
#
# Release 1.2.1 is a metal-only revision of release 1.2's routed top. Its tree would build
# release 1.2 again inside itself (its own layout-base12), so its metal-only stage is pointed
# at this tree's build/base12 instead: METAL_ECO_INPUT on the command line overrides the
# inner tree's setting. The inner tree still lays out its own tile, which its top needs.

REL121_COMMIT := 5f1d486
REL121_BUILD := build/rel121
REL121_SOURCE := $(REL121_BUILD)/source
REL121_ID := $(shell git rev-parse --verify --quiet '$(REL121_COMMIT)^{commit}' 2>/dev/null)
REL121_BASE ?= $(or $(BASE12_BUILD),build/base12)

# Checksums of release 1.2.1's top in run r28. The GDS stream carries the dates of its
# library and structures, so its checksum is taken with those blanked.
REL121_DEF_SHA256 := f71f31ca6201717e5802494774d065d44999cb90ee7d780655a6393a4264c8d2
REL121_GDS_UNDATED := 02de450f366e845846631d3aed086b875d6cf3abb08197b83da2a305287f3e3b

define REL121_UNDATED
import hashlib, struct, sys
data = open(sys.argv[1], "rb").read()
digest = hashlib.sha256()
position = 0
while position < len(data):
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if length < 4:
        sys.exit(f"{sys.argv[1]}: bad record at byte {position}")
    record = data[position:position + length]
    if kind in (0x0102, 0x0502):
        record = record[:4] + bytes(24) + record[28:]
    digest.update(record)
    position += length
    if kind == 0x0400:
        break
else:
    sys.exit(f"{sys.argv[1]}: no end of library")
print(digest.hexdigest())
endef
export REL121_UNDATED

.PHONY: layout-release121

layout-release121: $(REL121_BUILD)/final.def $(REL121_BUILD)/final.gds
	@def=$$(sha256sum < $(REL121_BUILD)/final.def | cut -d' ' -f1); \
	  gds=$$(python3 -c "$$REL121_UNDATED" $(REL121_BUILD)/final.gds) || exit 1; \
	  echo "release 1.2.1: DEF $$def, GDS without dates $$gds"; \
	  [ "$$def" = $(REL121_DEF_SHA256) ] || { echo "release 1.2.1: FAIL, the DEF differs from run r28's"; exit 1; }; \
	  [ "$$gds" = $(REL121_GDS_UNDATED) ] || { echo "release 1.2.1: FAIL, the GDS differs from run r28's beyond its dates"; exit 1; }; \
	  echo "release 1.2.1: the DEF and the GDS equal run r28's"

$(STAMPS)/rel121_source: FORCE
	@test -n "$(REL121_ID)" || { echo "release 1.2.1: commit $(REL121_COMMIT) (REL121_COMMIT) is not in this clone"; exit 1; }
	$(call stamp,,$(REL121_COMMIT) $(REL121_ID))

$(REL121_SOURCE)/Makefile: $(STAMPS)/rel121_source
	rm -rf $(REL121_SOURCE)
	mkdir -p $(REL121_SOURCE)
	git archive $(REL121_ID) | tar -x -m -C $(REL121_SOURCE)

$(REL121_BUILD)/final.def $(REL121_BUILD)/final.gds &: $(REL121_SOURCE)/Makefile $(REL121_BASE)/wallaroo.odb
	$(MAKE) --no-print-directory -C $(REL121_SOURCE) layout-tile layout-top \
	  METAL_ECO_INPUT=$(abspath $(REL121_BASE)/wallaroo.odb) > $(REL121_BUILD)/layout.log 2>&1 \
	  || { tail -30 $(REL121_BUILD)/layout.log; exit 1; }
	cp $(REL121_SOURCE)/build/wallaroo/final.def $(REL121_BUILD)/final.def
	cp $(REL121_SOURCE)/build/wallaroo/final.gds $(REL121_BUILD)/final.gds
