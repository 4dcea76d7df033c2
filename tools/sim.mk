# Own simulation checks: the top's reset from an unknown state, and scan shift on a tile netlist
# with its planted faults

SIM ?= poppy
SIM_OPTIONS := --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_SIM := build/ownsim

.PHONY: reset-xsim scan-shift-tile fault-scan-cut fault-scan-swap unit-regs bench-run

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
	echo $(SIM_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v >> $(RESET_XSIM)/files.f
	echo signoff/scripts/reset_xsim_tb.sv >> $(RESET_XSIM)/files.f
	$(SIM) sim $(SIM_OPTIONS) -nospecify -f $(RESET_XSIM)/files.f --top reset_xsim_tb \
	  > $(RESET_XSIM)/sim.log 2>&1; status=$$?; \
	  grep -E 'reset_xsim|RESET XSIM|rror|ssert' $(RESET_XSIM)/sim.log | head -40; \
	  grep -q '^RESET XSIM PASS' $(RESET_XSIM)/sim.log && [ $$status -eq 0 ] \
	  || { echo "reset-xsim: failed (exit $$status), see $(RESET_XSIM)/sim.log"; exit 1; }

# Scan shift
#
# The chain script traces every chain of a stitched netlist through the buffers and inverters
# on the scan path and on scan_en, lists the registers left out on purpose, writes the chain
# description (chains.txt) and sets up the testbench, which shifts through every chain at once.
# The verdict joins the tracer's record and the simulation into summary.txt, whose last line is
# SCAN SHIFT PASS or SCAN SHIFT FAIL. SCAN_REFERENCE names a chain description that the
# testbench expects in place of the traced one.
OWN_SCAN := build/owncheck/sim/scan
SCAN_CHAINS := python3 signoff/scripts/scan_chains.py
SCAN_REFERENCE ?=

# $(call scan_shift,NETLIST,TOP,FOLDER,CLOCK PORTS[,SOURCE OF THE NETLIST])
define scan_shift
mkdir -p $(3)
rm -f $(3)/trace.json $(3)/sim.log $(3)/summary.txt
$(SCAN_CHAINS) trace --netlist $(1) --cells $(SIM_CELLS) --top $(2) --output $(3) $(addprefix --clock ,$(4)) \
  $(addprefix --reference ,$(SCAN_REFERENCE)) $(if $(5),--source "$(5)"); trace=$$?; \
  sim=; \
  if [ -f $(3)/files.f ]; then \
    start=$$(date +%s); \
    $(SIM) sim $(SIM_OPTIONS) -nospecify +incdir+$(3) -f $(3)/files.f --top scan_shift_tb > $(3)/sim.log 2>&1; sim=$$?; \
    grep -E '^scan_shift:|rror' $(3)/sim.log | head -60; \
    echo "scan-shift: simulation took $$(($$(date +%s) - start)) s, exit $$sim"; \
  fi; \
  $(SCAN_CHAINS) verdict --folder $(3) --level $(2) --trace-status $$trace $${sim:+--sim-status $$sim}
endef

# NETLIST is the tile's structural Verilog or DEF after scan stitching. The routed tile's
# results go to $(OWN_SCAN)/tile, any other netlist's to a folder named after it.
TILE_SCAN_DEF ?= build/tile/final.def
SCAN_TILE_DIR ?= $(if $(filter $(TILE_SCAN_DEF),$(NETLIST)),$(OWN_SCAN)/tile,$(OWN_SCAN)/tile_$(notdir $(NETLIST)))

scan-shift-tile:
	@test -n "$(NETLIST)" || { echo "scan-shift-tile: give the stitched netlist as NETLIST=FILE (.v or .def)"; exit 1; }
	$(call scan_shift,$(NETLIST),tile,$(SCAN_TILE_DIR),clk)

# Faults for the scan shift
#
# Each target plants one fault in a copy of the routed tile, at position 1000 of chain 0 in the
# routed tile's own chain description, and checks the copy against that description. It passes
# only if the check fails for that fault: the tracer names the planted flop, the simulation fails
# chain 0 and passes chain 1, and nothing is reported as could not run. The cut leaves the
# flop's SI unconnected. The swap exchanges the SI connections of that flop and the next one,
# which closes the first on itself and shortens the chain by one.
SCAN_FAULTS := build/owncheck/faults/scan
SCAN_FAULT_REFERENCE := $(OWN_SCAN)/tile/chains.txt
SCAN_FAULT_POSITION := 1000
comma := ,

# $(call chain_flop,POSITION): instance at a position of chain 0 in the reference
chain_flop = awk '$$1 == "chain" { chain = $$2 } chain == 0 && NF == 4 && $$1 == $(1) { print $$4 }' $(SCAN_FAULT_REFERENCE)

# Pin text of an instance's SI on the NETS lines of a DEF, with the brackets escaped
DEF_SI_PIN := function si(name) { gsub(/[][]/, "\\\\&", name); return "( " name " SI )" } \
  function swap(line, from, to, at) { at = index(line, from); return substr(line, 1, at - 1) to substr(line, at + length(from)) }

# $(call expect_scan_failure,NAME,TRACER LINE,SIMULATION LINE)
# The lines are fixed strings that must appear in the tracer's problems and in chain 0's failure,
# and may hold the shell variables of the recipe.
define expect_scan_failure
$(MAKE) --no-print-directory scan-shift-tile NETLIST=$(SCAN_FAULTS)/$(1).def SCAN_TILE_DIR=$(SCAN_FAULTS)/$(1) \
  SCAN_REFERENCE=$(SCAN_FAULT_REFERENCE) > $(SCAN_FAULTS)/$(1).log 2>&1; status=$$?; \
  grep -E '^(SCAN SHIFT|scan_chains: problem|scan_shift: chain)' $(SCAN_FAULTS)/$(1).log | cut -c 1-240; \
  if [ $$status -ne 0 ] && tail -1 $(SCAN_FAULTS)/$(1)/summary.txt | grep -q '^SCAN SHIFT FAIL: ' \
      && grep '^scan_chains: problem: ' $(SCAN_FAULTS)/$(1)/summary.txt | grep -qF -- "$(2)" \
      && grep '^scan_shift: chain 0 FAIL: ' $(SCAN_FAULTS)/$(1)/summary.txt | grep -qF -- "$(3)" \
      && grep -q '^scan_shift: chain 1 PASS' $(SCAN_FAULTS)/$(1)/summary.txt; then \
    echo "fault-scan-$(1): fault found"; \
  else \
    echo "fault-scan-$(1): fault missed (exit $$status)"; exit 1; \
  fi
endef

fault-scan-cut:
	@test -f $(SCAN_FAULT_REFERENCE) || { echo "fault-scan-cut: no $(SCAN_FAULT_REFERENCE), run make scan-shift-tile NETLIST=$(TILE_SCAN_DEF) first"; exit 1; }
	mkdir -p $(SCAN_FAULTS)
	@flop=$$($(call chain_flop,$(SCAN_FAULT_POSITION))); \
	  awk -v flop="$$flop" '$(DEF_SI_PIN) BEGIN { pin = si(flop) " " } /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && index($$0, pin) { $$0 = swap($$0, pin, ""); planted++ } { print } END { exit planted != 1 }' \
	    $(TILE_SCAN_DEF) > $(SCAN_FAULTS)/cut.def \
	  || { echo "fault-scan-cut: could not plant the fault at $$flop"; exit 1; }; \
	  echo "fault-scan-cut: SI of $$flop left unconnected"; \
	  $(call expect_scan_failure,cut,chain 0: SI of $$flop is unconnected,flops out of step in the snapshots$(comma) first at position $(SCAN_FAULT_POSITION))

fault-scan-swap:
	@test -f $(SCAN_FAULT_REFERENCE) || { echo "fault-scan-swap: no $(SCAN_FAULT_REFERENCE), run make scan-shift-tile NETLIST=$(TILE_SCAN_DEF) first"; exit 1; }
	mkdir -p $(SCAN_FAULTS)
	@first=$$($(call chain_flop,$(SCAN_FAULT_POSITION))); second=$$($(call chain_flop,$(SCAN_FAULT_POSITION) + 1)); \
	  awk -v first="$$first" -v second="$$second" '$(DEF_SI_PIN) BEGIN { a = si(first); b = si(second) } \
	    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && index($$0, a) && !index($$0, b) { print swap($$0, a, b); planted++; next } \
	    nets && index($$0, b) && !index($$0, a) { print swap($$0, b, a); planted++; next } \
	    { print } END { exit planted != 2 }' \
	    $(TILE_SCAN_DEF) > $(SCAN_FAULTS)/swap.def \
	  || { echo "fault-scan-swap: could not plant the fault at $$first and $$second"; exit 1; }; \
	  echo "fault-scan-swap: SI connections of $$first and $$second exchanged"; \
	  $(call expect_scan_failure,swap,on no chain and not excluded: $$first,walking one out after )

# Benches of the project
#
# Both take IDENT's expected value from IDENT_EXPECTED, which the Makefile sets. An empty
# IDENT_EXPECTED leaves +ident out, so the bench must stop on the missing argument.
IDENT_ARGUMENT = $(if $(IDENT_EXPECTED),+ident=$(IDENT_EXPECTED))

# Regs unit bench
UNIT_REGS_DIR ?= $(OWN_SIM)/unit_regs

unit-regs:
	mkdir -p $(UNIT_REGS_DIR)
	$(SIM) sim $(SIM_OPTIONS) -F tests/unit/regs.f --top regs_tb $(IDENT_ARGUMENT) > $(UNIT_REGS_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^FAIL|passed, [0-9]+ failed|rror|FATAL' $(UNIT_REGS_DIR)/sim.log | head -20; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(UNIT_REGS_DIR)/sim.log && [ $$status -eq 0 ] \
	  || { echo "unit-regs: failed (exit $$status), see $(UNIT_REGS_DIR)/sim.log"; exit 1; }

# One run of the top's testbench
#
# The RTL and the bench's files come from design.json, with the kit's models for the clock
# gate and tie cells. BENCH_ARGS gives the run's plusargs but +ident, as design.json names them.
BENCH_ARGS ?= +test=ahb +seed=7
BENCH_RUN_DIR ?= $(OWN_SIM)/bench_run
BENCH_FILES := python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print("\n".join(bench["files"]))'

bench-run:
	mkdir -p $(BENCH_RUN_DIR)
	python3 signoff/scripts/rtl_files.py design.json > $(BENCH_RUN_DIR)/files.f
	$(BENCH_FILES) design.json >> $(BENCH_RUN_DIR)/files.f
	echo -v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(BENCH_RUN_DIR)/files.f
	echo -v $(SIM_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v >> $(BENCH_RUN_DIR)/files.f
	$(SIM) sim $(SIM_OPTIONS) -nospecify -f $(BENCH_RUN_DIR)/files.f --top wallaroo_tb $(BENCH_ARGS) $(IDENT_ARGUMENT) \
	  > $(BENCH_RUN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^BENCH|rror|FATAL' $(BENCH_RUN_DIR)/sim.log | head -20; \
	  grep -q '^BENCH PASS$$' $(BENCH_RUN_DIR)/sim.log && ! grep -q '^BENCH FAIL' $(BENCH_RUN_DIR)/sim.log && [ $$status -eq 0 ] \
	  || { echo "bench-run: failed (exit $$status), see $(BENCH_RUN_DIR)/sim.log"; exit 1; }
