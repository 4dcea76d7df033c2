# Own simulation checks: the top's reset from an unknown state, and scan shift on a tile netlist

SIM ?= poppy
SIM_OPTIONS := --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_SIM := build/ownsim

.PHONY: reset-xsim scan-shift-tile

# Reset from X
#
# Four-state from time zero, with no random start and no initial register values, so every
# register and SRAM word starts unknown. The kit's model brings the clock-gating cell.
# RTL_REPLACE names edited copies that stand in for the RTL files of the same name, which is
# how the check is shown to fail on a register without its reset.
RTL_REPLACE ?=
RESET_XSIM ?= $(OWN_SIM)/reset_xsim

reset-xsim:
	mkdir -p $(RESET_XSIM)
	python3 signoff/scripts/rtl_files.py design.json --replace $(RTL_REPLACE) > $(RESET_XSIM)/files.f
	echo tb/fakeram_256x128.sv >> $(RESET_XSIM)/files.f
	echo $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(RESET_XSIM)/files.f
	echo signoff/scripts/reset_xsim_tb.sv >> $(RESET_XSIM)/files.f
	$(SIM) sim $(SIM_OPTIONS) -nospecify -f $(RESET_XSIM)/files.f --top reset_xsim_tb \
	  > $(RESET_XSIM)/sim.log 2>&1; status=$$?; \
	  grep -E 'reset_xsim|RESET XSIM|rror|ssert' $(RESET_XSIM)/sim.log | head -40; \
	  grep -q '^RESET XSIM PASS' $(RESET_XSIM)/sim.log && [ $$status -eq 0 ] \
	  || { echo "reset-xsim: failed (exit $$status), see $(RESET_XSIM)/sim.log"; exit 1; }

# Scan shift on a stitched tile netlist
#
# NETLIST is the tile's structural Verilog or DEF after scan stitching. The chain script traces
# the chains and writes the netlist's instance, the patterns and the file list, and the
# simulator shifts through every chain at once.
SCAN_SHIFT = $(OWN_SIM)/scan/$(notdir $(NETLIST))

scan-shift-tile:
	@test -n "$(NETLIST)" || { echo "scan-shift-tile: give the stitched netlist as NETLIST=FILE (.v or .def)"; exit 1; }
	mkdir -p $(SCAN_SHIFT)
	python3 signoff/scripts/scan_chains.py --netlist $(NETLIST) --cells $(SIM_CELLS) \
	  --output $(SCAN_SHIFT) --top tile
	$(SIM) sim $(SIM_OPTIONS) -nospecify +incdir+$(SCAN_SHIFT) -f $(SCAN_SHIFT)/files.f --top scan_shift_tb \
	  > $(SCAN_SHIFT)/sim.log 2>&1; status=$$?; \
	  grep -E 'scan_shift|SCAN SHIFT|rror|ssert' $(SCAN_SHIFT)/sim.log | head -40; \
	  grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT)/sim.log && [ $$status -eq 0 ] \
	  || { echo "scan-shift-tile: failed (exit $$status), see $(SCAN_SHIFT)/sim.log"; exit 1; }
