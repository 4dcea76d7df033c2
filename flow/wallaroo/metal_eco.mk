# Trial metal-only ECO of the routed top, outside the release
#
# The RTL of the revision, at METAL_ECO_COMMIT, is taken from git and synthesized into
# build/metal_eco. metal_eco.tcl rewires the routed top of the working tree to it by metal
# alone (FLOW_VARIANT metal_eco), and the flow's final stage writes the DEF and the merged
# GDS. Three sign-off checks judge it, each in a folder of its own.

METAL_ECO_COMMIT ?= metal-eco-trial
METAL_ECO_BUILD := build/metal_eco
METAL_ECO_SOURCE := $(METAL_ECO_BUILD)/source
METAL_ECO_ID = $(shell git rev-parse --verify --quiet '$(METAL_ECO_COMMIT)^{commit}' 2>/dev/null)
METAL_ECO_RESULTS := $(WALLAROO_WORK)/results/asap7/wallaroo/metal_eco
METAL_ECO_REPORTS := $(WALLAROO_WORK)/reports/asap7/wallaroo/metal_eco
METAL_ECO_LOGS := $(WALLAROO_WORK)/logs/asap7/wallaroo/metal_eco
METAL_ECO_FLOW = $(WALLAROO_FLOW) FLOW_VARIANT=metal_eco

# Edits: the revision byte of the RTL at METAL_ECO_COMMIT, and one spare buffer in front of
# the pin named here
METAL_ECO_REVISION ?= 0x03
METAL_ECO_BUFFER_PIN ?= u_regs.control[0]$$_DFFE_PP_/D
METAL_ECO_SPARE_NAME ?= spare_*
METAL_ECO_SPARE_MASTER ?= BUFx2_*

.PHONY: metal-eco metal-eco-synth metal-eco-signoff metal-eco-fault

metal-eco-synth: $(METAL_ECO_BUILD)/synth.v
metal-eco: $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/final.gds

$(METAL_ECO_SOURCE)/design.json: FORCE
	@test -n "$(METAL_ECO_ID)" || { echo "metal eco: commit $(METAL_ECO_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(METAL_ECO_SOURCE)
	mkdir -p $(METAL_ECO_SOURCE)
	git archive $(METAL_ECO_ID) design.json rtl | tar -x -m -C $(METAL_ECO_SOURCE)

# The file list is read once the sources are there, when the recipe is expanded.
$(METAL_ECO_BUILD)/synth.v: $(METAL_ECO_SOURCE)/design.json
	$(call synthesize,wallaroo,$(METAL_ECO_BUILD),constraints/wallaroo_func.sdc,tile fakeram_256x128,\
	  $(addprefix $(METAL_ECO_SOURCE)/,$(call design_files,$(METAL_ECO_SOURCE)/design.json)))

$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_BUILD)/synth.v flow/wallaroo/metal_eco.tcl build/wallaroo/final.def
	mkdir -p $(@D) $(METAL_ECO_REPORTS) $(METAL_ECO_LOGS)
	cp $(METAL_ECO_BUILD)/synth.v $(@D)/1_2_yosys.v
	ECO_INPUT=$(abspath $(WALLAROO_RESULTS)/6_final.odb) ECO_OUTPUT=$(abspath $@) \
	  WALLAROO_SDC=$(abspath constraints/wallaroo_func.sdc) METAL_ECO_REVISION=$(METAL_ECO_REVISION) \
	  METAL_ECO_BUFFER_PIN='$(METAL_ECO_BUFFER_PIN)' METAL_ECO_SPARE_NAME='$(METAL_ECO_SPARE_NAME)' \
	  METAL_ECO_SPARE_MASTER='$(METAL_ECO_SPARE_MASTER)' METAL_ECO_PLANT_MOVE='$(METAL_ECO_PLANT_MOVE)' \
	  $(METAL_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/wallaroo/metal_eco.tcl) RUN_LOG_NAME_STEM=metal_eco > /dev/null \
	  || { tail -30 $(METAL_ECO_LOGS)/metal_eco.log; exit 1; }
	cat $(@D)/6_1_fill.rpt

$(METAL_ECO_BUILD)/final.def: $(METAL_ECO_RESULTS)/6_1_fill.odb
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	$(METAL_ECO_FLOW) do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_final.def $@
	head -12 $(METAL_ECO_REPORTS)/6_final_timing.rpt

$(METAL_ECO_BUILD)/final.gds: $(METAL_ECO_BUILD)/final.def
	cp $(METAL_ECO_RESULTS)/6_final.gds $@

# Sign-off: the base layers against the routed base, the netlist against the revision's RTL,
# and the routing, each in its own folder
METAL_ECO_CHECKS := frozen equiv routing

metal-eco-signoff: metal-eco
	@status=0; for check in $(METAL_ECO_CHECKS); do \
	  signoff run signoff/wallaroo_metal_eco.toml --only $$check --out $(METAL_ECO_BUILD)/signoff_$$check \
	    > $(METAL_ECO_BUILD)/signoff_$$check.log 2>&1 || status=1; \
	  tail -2 $(METAL_ECO_BUILD)/signoff_$$check.log; \
	  tail -1 $(METAL_ECO_BUILD)/signoff_$$check.log | grep -q '^SIGNOFF PARTIAL' || status=1; \
	  grep -q '^FAIL' $(METAL_ECO_BUILD)/signoff_$$check.log && status=1; \
	done; exit $$status

# The script's own check must stop an ECO that moves a cell: here the first revision tie cell
# is moved by its width, into a folder of its own.
METAL_ECO_FAULT := $(METAL_ECO_BUILD)/fault

metal-eco-fault: $(METAL_ECO_BUILD)/synth.v
	mkdir -p $(METAL_ECO_FAULT)
	ECO_INPUT=$(abspath $(WALLAROO_RESULTS)/6_final.odb) ECO_OUTPUT=$(abspath $(METAL_ECO_FAULT)/moved.odb) \
	  WALLAROO_SDC=$(abspath constraints/wallaroo_func.sdc) METAL_ECO_REVISION=$(METAL_ECO_REVISION) \
	  METAL_ECO_PLANT_MOVE='u_regs.u_revision.g_bit[0].u_bit.u_high' \
	  $(METAL_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/wallaroo/metal_eco.tcl) RUN_LOG_NAME_STEM=metal_eco_fault \
	  > $(METAL_ECO_FAULT)/run.log 2>&1; status=$$?; \
	  grep 'metal eco: 1 cells changed or moved' $(METAL_ECO_LOGS)/metal_eco_fault.log; \
	  if [ $$status -ne 0 ] && [ ! -e $(METAL_ECO_FAULT)/moved.odb ] \
	      && grep -q 'metal eco: 1 cells changed or moved' $(METAL_ECO_LOGS)/metal_eco_fault.log; then \
	    echo "metal-eco-fault: fault found"; \
	  else \
	    echo "metal-eco-fault: fault missed (exit $$status)"; exit 1; \
	  fi
