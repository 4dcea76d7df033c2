# Power estimate of a stage database before routing, on the workload's activity
#
# ESTIMATE_BUILD names the build folder whose databases are read (default build) and
# ESTIMATE_STAGE the database (default 4_cts, the clock tree). Release 1.3's calibration:
#   make power-estimate ESTIMATE_BUILD=/var/cache/wallaroo/rel13/build ESTIMATE_IDENT=49545504 \
#     ESTIMATE_COMMIT=291c848 ESTIMATE_REFERENCE=/var/cache/wallaroo/rel13/build/signoff \
#     ESTIMATE_MODE=func ESTIMATE_PERIOD_NS=1.0
# The databases and the tile's view are copied into the output folder first.

-include tools/activity.mk

ESTIMATE_BUILD ?= build
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_IDENT ?= $(IDENT_EXPECTED)
ESTIMATE_REFERENCE ?=
ESTIMATE_COMMIT ?= $(shell git rev-parse --short HEAD)
ESTIMATE ?= build/estimate
ESTIMATE_MAX_UNMATCHED := 0.5
ESTIMATE_MAX_UNANNOTATED := 1
ESTIMATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ESTIMATE_SCOPE_tile := wallaroo_tb.dut.u_tile_w0
ESTIMATE_SCOPE_wallaroo := wallaroo_tb.dut
ESTIMATE_CLOCK_TREE = $(if $(filter 1_% 2_% 3_%,$(ESTIMATE_STAGE)),0,1)
ESTIMATE_TILE_VIEW := $(ESTIMATE_BUILD)/tile/views/tile_typical.lib

# Sign-off's power mode and the clk period of the design file's workload run, which its power
# check reads. A build of release 1.4 or older needs ESTIMATE_MODE=func ESTIMATE_PERIOD_NS=1.0.
ESTIMATE_MODE ?= $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["mode"])' signoff/wallaroo.toml)
ESTIMATE_PERIOD_NS ?= $(shell python3 -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
  workload = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()][0]; \
  period = re.search(r"\+period_ns=(\S+)", workload); print(period[1] if period else design["clocks"][0]["period_ns"])' design.json)

estimate_db = $(ESTIMATE_BUILD)/$(if $(filter tile,$(1)),tile/results/asap7/tile/base,wallaroo_pnr/results/asap7/wallaroo/base)/$(ESTIMATE_STAGE).odb
estimate_design = $(if $(filter tile,$(1)),designs/tile.json,design.json)
estimate_libs = $(call corner_libs,TT) $(if $(filter wallaroo,$(1)),$(ESTIMATE)/wallaroo/tile_typical.lib)

.PHONY: power-estimate power-estimate-tile power-estimate-wallaroo power-estimate-fault

# The top reads the tile's estimate, so the levels run one after the other even under -j.
power-estimate:
	$(MAKE) --no-print-directory power-estimate-tile
	$(MAKE) --no-print-directory power-estimate-wallaroo

# Cell models
#
# The kit's models are RVT only, and the low and super-low threshold cells behave alike, so
# each model is copied under their names. The primitives are guarded by defines in the kit's
# files, so the copies declare them once.
$(ESTIMATE)/cells.v:
	mkdir -p $(@D)
	for vt in R L SL; do \
	  for file in $(ESTIMATE_CELLS)/asap7sc7p5t_*.v; do sed -E "s/(_ASAP7_75t)_R\b/\1_$$vt/g" $$file; done; \
	done > $@
	cat $(ESTIMATE_CELLS)/empty.v >> $@

# $(call estimate_step,LEVEL,STEP,COMMAND): runs a step, logs it and notes its time
define estimate_step
start=$$(date +%s); \
  { $(3); } > $(ESTIMATE)/$(1)/$(2).log 2>&1; status=$$?; \
  echo "$(2) $$(($$(date +%s) - start))" >> $(ESTIMATE)/$(1)/times.txt; \
  if [ $$status -ne 0 ]; then grep -v STA-1212 $(ESTIMATE)/$(1)/$(2).log | tail -15; \
    echo "power estimate: FAIL: $(1) $(2) ended with exit $$status, see $(ESTIMATE)/$(1)/$(2).log"; exit 1; fi
endef

# $(call estimate_netlist,LEVEL): the database's netlist, and the simulation's file list
# The design's own files stand but for those of the levels that the netlists replace.
define estimate_netlist
rm -rf $(ESTIMATE)/$(1) $(ESTIMATE)/$(1).txt
test -f $(call estimate_db,$(1)) || { echo "power estimate: FAIL: no database $(call estimate_db,$(1))"; exit 1; }
mkdir -p $(ESTIMATE)/$(1)
cp $(call estimate_db,$(1)) $(ESTIMATE)/$(1)/$(ESTIMATE_STAGE).odb
$(if $(filter wallaroo,$(1)),cp $(ESTIMATE_TILE_VIEW) $(ESTIMATE)/wallaroo/tile_typical.lib)
@$(call estimate_step,$(1),netlist,NETLIST_DB=$(ESTIMATE)/$(1)/$(ESTIMATE_STAGE).odb NETLIST_FILE=$(ESTIMATE)/$(1)/netlist.v \
  $(RUN_LAYOUT_TCL) flow/estimate/netlist.tcl)
python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); replaced = set(sys.argv[3].split()); \
  files = [name for name in design["files"] if name not in replaced]; \
  print("\n".join(files + sys.argv[4:] + design["bench"]["files"]))' \
  $(call estimate_design,$(1)) - "rtl/tile.sv $(if $(filter wallaroo,$(1)),rtl/wallaroo.sv)" \
  $(if $(filter wallaroo,$(1)),$(ESTIMATE)/wallaroo/netlist.v) $(ESTIMATE)/tile/netlist.v $(ESTIMATE)/cells.v \
  > $(ESTIMATE)/$(1)/files.f
endef

# $(call estimate_level,LEVEL,EXTRA OPTIONS OF THE REPORT)
define estimate_level
@$(call estimate_step,$(1),simulation,$(call simulate_activity,$(ESTIMATE)/$(1)/files.f,wallaroo_tb,$(ESTIMATE)/$(1)/activity.saif,$(ESTIMATE_SCOPE_$(1)),+test=workload +ident=$(ESTIMATE_IDENT) +period_ns=$(ESTIMATE_PERIOD_NS)) \
  && tail -1 $(ESTIMATE)/$(1)/simulation.log | grep -q '^BENCH PASS$$')
@grep -E '^BENCH|workload: counters' $(ESTIMATE)/$(1)/simulation.log
@$(call estimate_step,$(1),activity,python3 flow/estimate/activity.py --saif $(ESTIMATE)/$(1)/activity.saif \
  --scope $(ESTIMATE_SCOPE_$(1)) --netlist $(ESTIMATE)/$(1)/netlist.v --top $(1) --max-unmatched $(ESTIMATE_MAX_UNMATCHED) \
  --tcl $(ESTIMATE)/$(1)/activity.tcl --summary $(ESTIMATE)/$(1)/activity.txt)
@grep '^activity' $(ESTIMATE)/$(1)/activity.log
@$(call estimate_step,$(1),power,PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ESTIMATE_LIBS="$(call estimate_libs,$(1))" \
  ESTIMATE_DB=$(ESTIMATE)/$(1)/$(ESTIMATE_STAGE).odb ESTIMATE_SDC=constraints/$(1)_$(ESTIMATE_MODE).sdc \
  ESTIMATE_CLOCK_TREE=$(ESTIMATE_CLOCK_TREE) ESTIMATE_ACTIVITY=$(ESTIMATE)/$(1)/activity.tcl ESTIMATE_OUT=$(ESTIMATE)/$(1) \
  $(RUN_LAYOUT_TCL) flow/estimate/power.tcl)
python3 flow/estimate/estimate.py --level $(1) --folder $(ESTIMATE)/$(1) --commit "$(ESTIMATE_COMMIT)" \
  --database "$(call estimate_db,$(1))" --clocks $(if $(filter 1,$(ESTIMATE_CLOCK_TREE)),propagated,ideal) --max-unannotated $(ESTIMATE_MAX_UNANNOTATED) --times $(ESTIMATE)/$(1)/times.txt \
  $(if $(ESTIMATE_REFERENCE),--reference $(ESTIMATE_REFERENCE)/$(1)/report.json) $(2) --output $(ESTIMATE)/$(1).txt
endef

power-estimate-tile: $(ESTIMATE)/cells.v
	$(call estimate_netlist,tile)
	$(call estimate_level,tile)

# The tile's estimate must come from the same build and stage, so the top runs after it.
power-estimate-wallaroo: $(ESTIMATE)/cells.v
	@grep -qxF 'database         $(call estimate_db,tile)' $(ESTIMATE)/tile.txt 2>/dev/null \
	  && grep -q '^power estimate: PASS' $(ESTIMATE)/tile.txt \
	  || { echo "power estimate: FAIL: $(ESTIMATE)/tile.txt is not a passing estimate of $(call estimate_db,tile)"; exit 1; }
	$(call estimate_netlist,wallaroo)
	$(call estimate_level,wallaroo,--tile-estimate $(ESTIMATE)/tile.txt --limits signoff/wallaroo.limits.toml)

# Planted faults, after power-estimate-tile
#
# Each copy of the tile's inputs must fail the estimate with the message given: a SAIF with no
# net entries, a SAIF with every fiftieth net entry gone, half of the pin activities dropped
# before the power session, and the power report with a row cut short.
ESTIMATE_FAULTS := $(ESTIMATE)/faults
estimate_fault_activity = python3 flow/estimate/activity.py --saif $(ESTIMATE_FAULTS)/$(1).saif --scope $(ESTIMATE_SCOPE_tile) \
  --netlist $(ESTIMATE)/tile/netlist.v --top tile --max-unmatched $(ESTIMATE_MAX_UNMATCHED) \
  --tcl $(ESTIMATE_FAULTS)/$(1)/activity.tcl --summary $(ESTIMATE_FAULTS)/$(1)/activity.txt
estimate_fault_report = python3 flow/estimate/estimate.py --level tile --folder $(ESTIMATE_FAULTS)/$(1) --commit "$(ESTIMATE_COMMIT)" \
  --database fault --clocks propagated --max-unannotated $(ESTIMATE_MAX_UNANNOTATED) --output $(ESTIMATE_FAULTS)/$(1).txt

# $(call expect_estimate_failure,NAME,COMMAND,MESSAGE)
define expect_estimate_failure
{ $(2); } > $(ESTIMATE_FAULTS)/$(1).log 2>&1; status=$$?; \
  grep 'FAIL' $(ESTIMATE_FAULTS)/$(1).log | head -3; \
  if [ $$status -ne 0 ] && grep -q 'FAIL: .*$(3)' $(ESTIMATE_FAULTS)/$(1).log; then \
    echo "power-estimate-fault: $(1) found"; \
  else \
    echo "power-estimate-fault: $(1) missed (exit $$status)"; exit 1; \
  fi
endef

power-estimate-fault:
	@test -f $(ESTIMATE)/tile/activity.saif || { echo "power-estimate-fault: FAIL: run make power-estimate-tile first"; exit 1; }
	rm -rf $(ESTIMATE_FAULTS)
	mkdir -p $(addprefix $(ESTIMATE_FAULTS)/,empty missing unannotated cut)
	grep -v '^(.* (T0 ' $(ESTIMATE)/tile/activity.saif > $(ESTIMATE_FAULTS)/empty.saif
	awk '/^\(.* \(T0 / && ++count % 50 == 0 { next } { print }' $(ESTIMATE)/tile/activity.saif > $(ESTIMATE_FAULTS)/missing.saif
	awk 'NR % 2 == 0' $(ESTIMATE)/tile/activity.tcl > $(ESTIMATE_FAULTS)/unannotated/activity.tcl
	cp $(ESTIMATE)/tile/activity.txt $(ESTIMATE)/tile/macros.tsv $(ESTIMATE)/tile/annotation.txt -t $(ESTIMATE_FAULTS)/cut
	sed -e '/^Combinational/s/ [^ ]*%$$//' $(ESTIMATE)/tile/power.txt > $(ESTIMATE_FAULTS)/cut/power.txt
	! cmp -s $(ESTIMATE)/tile/power.txt $(ESTIMATE_FAULTS)/cut/power.txt
	cp $(ESTIMATE)/tile/activity.txt $(ESTIMATE_FAULTS)/unannotated
	@$(call expect_estimate_failure,empty,$(call estimate_fault_activity,empty),no nets under)
	@$(call expect_estimate_failure,missing,$(call estimate_fault_activity,missing),have no toggle count)
	@$(call expect_estimate_failure,unannotated,PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ESTIMATE_LIBS="$(call estimate_libs,tile)" \
	  ESTIMATE_DB=$(ESTIMATE)/tile/$(ESTIMATE_STAGE).odb ESTIMATE_SDC=constraints/tile_$(ESTIMATE_MODE).sdc ESTIMATE_CLOCK_TREE=$(ESTIMATE_CLOCK_TREE) \
	  ESTIMATE_ACTIVITY=$(ESTIMATE_FAULTS)/unannotated/activity.tcl ESTIMATE_OUT=$(ESTIMATE_FAULTS)/unannotated \
	  $(RUN_LAYOUT_TCL) flow/estimate/power.tcl > $(ESTIMATE_FAULTS)/unannotated/power.log 2>&1 \
	  && $(call estimate_fault_report,unannotated),pins have no activity)
	@$(call expect_estimate_failure,cut,$(call estimate_fault_report,cut),line not understood)
