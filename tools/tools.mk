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
