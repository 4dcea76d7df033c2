# Tools of the flow, their options and recipes

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis of one level: $(call synthesize,TOP,OUTPUT_DIR,SDC,BLACK_BOXES,FILES)
# The script runs from the project's root and writes OUTPUT_DIR/synth.v and its reports.
define synthesize
mkdir -p $(2)
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# Layout: the flow runs the place-and-route tool in place of OpenROAD.
PNR_FLOW_VARS := OPENROAD_EXE=$(shell command -v $(PNR))

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
define simulate
$(SIM) sim -f $(1) --top $(2) --seed $(3)
endef

# Equivalence: $(call prove,JOB_FILE)
define prove
$(EQUIV) --config $(1)
endef

# Versions, which the stage stamps count among each stage's settings
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION = $(shell $(PNR) --version 2>&1 | head -1)

# Synthesis as above that also writes the inner stages, which guide the equivalence checker:
# $(call synthesize_staged,TOP,OUTPUT_DIR,SDC,BLACK_BOXES,FILES)
# The stages go to OUTPUT_DIR/stages and leave the netlist as it would be without them.
define synthesize_staged
rm -rf $(2)/stages
mkdir -p $(2)
$(SYNTH) tools/synth_staged.tcl $(2)/stages $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# A script of OpenROAD commands in the place-and-route tool: $(RUN_LAYOUT_TCL) SCRIPT
# Settings reach the script through the environment, as in the flow.
RUN_LAYOUT_TCL = $(PNR) -exit -no_init -no_splash -threads 4

# Options of the hold repair after routing (flow/wallaroo/hold_repair.tcl) that are the
# place-and-route tool's own: keep nothing in hand at ends that already meet the margin.
ROUTED_HOLD_REPAIR_OPTIONS := -hold_missed_only

# The same for the top's hold repair at the clock tree step (flow/wallaroo/cts_repair.tcl).
export CTS_HOLD_REPAIR_OPTIONS := -hold_missed_only

# Clock tree options that are the place-and-route tool's own: a clock gate may be copied, so
# that each copy sits closer to its registers with fewer tree levels behind it.
PNR_CTS_OPTIONS := -clone_clock_gates

# The clock plan's estimate of a database before routing: the router's own command that makes
# wire estimates follow the extraction rules (flow/wallaroo/clock_plan_export.tcl).
PLAN_RULES_TCL := tools/plan_rules.tcl

# Options of the setup repair on the routed wires in the same session: no cell that was placed
# and routed before may move, since only the nets of new and resized cells are routed again.
ROUTED_SETUP_REPAIR_OPTIONS := -skip_cell_moves
