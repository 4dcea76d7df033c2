# Scan shift through the top's chains, on one flat netlist of the top and every tile copy

.PHONY: scan-shift-top

TOP_SCAN := $(OWN_SIM)/scan/wallaroo_flat
TOP_SCAN_DEF ?= build/wallaroo/final.def
TILE_SCAN_DEF ?= build/tile/final.def

# The bench has one clock, and shift mode runs both clocks at the same rate, so hclk takes the
# bench's clock as well. The SRAMs are left out of the netlist, since no chain passes them.
scan-shift-top:
	@test -f $(TOP_SCAN_DEF) || { echo "scan-shift-top: no stitched top layout $(TOP_SCAN_DEF)"; exit 1; }
	mkdir -p $(TOP_SCAN)
	python3 signoff/scripts/flat_netlist.py --def $(TOP_SCAN_DEF) --block-def $(TILE_SCAN_DEF) --block tile \
	  --top wallaroo --cells $(SIM_CELLS) --output $(TOP_SCAN)/netlist_flat.v
	python3 signoff/scripts/scan_chains.py --netlist $(TOP_SCAN)/netlist_flat.v --cells $(SIM_CELLS) \
	  --output $(TOP_SCAN) --top wallaroo
	sed -i -e 's/^\( *\.hclk(\)[^)]*)/\1clk)/' $(TOP_SCAN)/scan_shift_dut.svh
	grep -q '\.hclk(clk)' $(TOP_SCAN)/scan_shift_dut.svh
	$(SIM) sim $(SIM_OPTIONS) -nospecify +incdir+$(TOP_SCAN) -f $(TOP_SCAN)/files.f --top scan_shift_tb \
	  > $(TOP_SCAN)/sim.log 2>&1; status=$$?; \
	  grep -E 'scan_shift|SCAN SHIFT|rror|ssert' $(TOP_SCAN)/sim.log | head -40; \
	  grep -q '^SCAN SHIFT PASS' $(TOP_SCAN)/sim.log && [ $$status -eq 0 ] \
	  || { echo "scan-shift-top: failed (exit $$status), see $(TOP_SCAN)/sim.log"; exit 1; }
