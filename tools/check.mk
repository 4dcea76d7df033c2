# Scan shift through the top's chains, on one flat netlist of the top and every tile copy

.PHONY: scan-shift-top

TOP_SCAN := $(OWN_SCAN)/wallaroo
TOP_SCAN_DEF ?= build/wallaroo/final.def

# The bench has one clock, and shift mode runs both clocks at the same rate, so hclk takes the
# bench's clock as well. The SRAMs are left out of the netlist, since no chain passes them. The
# tile is the one that sim.mk names (TILE_SCAN_DEF).
scan-shift-top:
	@test -f $(TOP_SCAN_DEF) || { echo "SCAN SHIFT FAIL, could not run: no stitched top layout $(TOP_SCAN_DEF)"; exit 1; }
	mkdir -p $(TOP_SCAN)
	python3 signoff/scripts/flat_netlist.py --def $(TOP_SCAN_DEF) --block-def $(TILE_SCAN_DEF) --block tile \
	  --top wallaroo --cells $(SIM_CELLS) --output $(TOP_SCAN)/netlist_flat.v \
	  || { echo "SCAN SHIFT FAIL, could not run: no flat netlist"; exit 1; }
	$(call scan_shift,$(TOP_SCAN)/netlist_flat.v,wallaroo,$(TOP_SCAN),clk hclk,$(TOP_SCAN_DEF) with $(TILE_SCAN_DEF) in every tile)
