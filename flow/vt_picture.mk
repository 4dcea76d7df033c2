# Pictures of both routed levels with their SLVT cells in cyan and LVT cells in yellow

VT_PICTURE_OUT := build/pictures
VT_PICTURE_LEVELS := tile wallaroo
VT_PICTURE_LEFS_tile :=
VT_PICTURE_LEFS_wallaroo = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/tile/views/tile.lef
VT_PICTURE_RESOLUTION_tile := 0.05
VT_PICTURE_RESOLUTION_wallaroo := 0.4

.PHONY: vt-pictures

# openroad -gui exits 0 whatever happens, so a run passes only with its done line and no FAIL.
vt-pictures:
	@mkdir -p $(VT_PICTURE_OUT)
	@status=0; for level in $(VT_PICTURE_LEVELS); do \
	  log=$(VT_PICTURE_OUT)/$${level}_vt.log; \
	  [ -s build/$$level/final.def ] || { echo "vt picture: FAIL, no build/$$level/final.def"; exit 1; }; \
	  if [ $$level = tile ]; then lefs="$(VT_PICTURE_LEFS_tile)"; res=$(VT_PICTURE_RESOLUTION_tile); \
	  else lefs="$(VT_PICTURE_LEFS_wallaroo)"; res=$(VT_PICTURE_RESOLUTION_wallaroo); fi; \
	  LAYOUT_DEF=build/$$level/final.def LAYOUT_LEFS="$$lefs" VT_IMAGE=$(CURDIR)/$(VT_PICTURE_OUT)/$${level}_vt.png \
	    VT_RESOLUTION=$$res QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash -threads 4 \
	    flow/vt_picture.tcl > $$log 2>&1; \
	  grep '^vt picture' $$log; \
	  if grep -q '^vt picture: FAIL' $$log || ! grep -q '^vt picture: done' $$log; then status=1; fi; \
	done; exit $$status
