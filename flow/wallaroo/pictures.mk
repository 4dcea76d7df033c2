# Pictures of the top's clk tree

CLOCK_PICTURE_OUT := build/wallaroo/clock_picture
CLOCK_PICTURE_DEF ?= build/wallaroo/final.def
TILE_VIEWS_DIR ?= build/tile/views

# The DEF is read as it stands and is never a prerequisite, because its own rule would start
# the layout flow.
define clock_picture_inputs
	@for file in $(CLOCK_PICTURE_DEF) $(TILE_VIEWS_DIR)/tile.lef; do \
	  [ -s $$file ] || { echo "clock picture: FAIL, no $$file"; exit 1; }; done
endef

# openroad -gui exits 0 whatever happens and hangs on a Tcl error, so a run is bounded by a
# time-out and passes only when its log ends with the script's last line and holds no FAIL.
define clock_picture_run
	mkdir -p $(3)
	LAYOUT_DEF=$(1) TILE_VIEWS=$(TILE_VIEWS_DIR) CLOCK_CHAINS=$(3)/clock_tree.txt \
	  CLOCK_IMAGE=$(CURDIR)/$(3)/clock_tree.png CLOCK_CENTRE_IMAGE=$(CURDIR)/$(3)/clock_tree_centre.png \
	  QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init -no_splash -threads 4 \
	  flow/wallaroo/clock_picture.tcl > $(2) 2>&1; echo "exit code $$?" >> $(2)
endef

.PHONY: clock-picture clock-picture-fault

clock-picture:
	$(clock_picture_inputs)
	rm -f $(CLOCK_PICTURE_OUT)/clock_tree.png
	$(call clock_picture_run,$(CLOCK_PICTURE_DEF),$(CLOCK_PICTURE_OUT)/picture.log,$(CLOCK_PICTURE_OUT))
	@grep '^clock picture:' $(CLOCK_PICTURE_OUT)/picture.log
	@if grep -q '^clock picture: FAIL' $(CLOCK_PICTURE_OUT)/picture.log \
	  || ! grep -q '^clock picture: done' $(CLOCK_PICTURE_OUT)/picture.log; then \
	  tail -5 $(CLOCK_PICTURE_OUT)/picture.log; rm -f $(CLOCK_PICTURE_OUT)/clock_tree.png; echo "clock picture: failed"; exit 1; fi
	sha256sum $(CLOCK_PICTURE_DEF) > $(CLOCK_PICTURE_OUT)/final.def.sha256

# Planted fault
# u_tile_e2's clock pin is taken off its net in a copy of the DEF, so its chain can't be
# traced. The run must stop with that pin named and draw nothing.
CLOCK_FAULT_OUT := build/wallaroo/clock_picture_fault

clock-picture-fault:
	$(clock_picture_inputs)
	mkdir -p $(CLOCK_FAULT_OUT)
	sed 's/ ( u_tile_e2 clk )//' $(CLOCK_PICTURE_DEF) > $(CLOCK_FAULT_OUT)/cut.def
	@if cmp -s $(CLOCK_PICTURE_DEF) $(CLOCK_FAULT_OUT)/cut.def; then \
	  echo "clock picture fault: FAIL, u_tile_e2 clk not found in $(CLOCK_PICTURE_DEF)"; exit 1; fi
	rm -f $(CLOCK_FAULT_OUT)/clock_tree.png $(CLOCK_FAULT_OUT)/clock_tree_centre.png
	$(call clock_picture_run,$(CLOCK_FAULT_OUT)/cut.def,$(CLOCK_FAULT_OUT)/picture.log,$(CLOCK_FAULT_OUT))
	@grep '^clock picture:' $(CLOCK_FAULT_OUT)/picture.log || true
	@if grep -q '^clock picture: FAIL, u_tile_e2/clk' $(CLOCK_FAULT_OUT)/picture.log \
	  && ! grep -q '^clock picture: done' $(CLOCK_FAULT_OUT)/picture.log \
	  && [ ! -e $(CLOCK_FAULT_OUT)/clock_tree.png ]; then \
	  echo "clock picture fault: found, the cut clock pin of u_tile_e2 stopped the picture"; \
	else echo "clock picture fault: NOT found"; exit 1; fi
