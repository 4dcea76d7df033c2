# Clock plan: the own checks' flat sessions on a top database before routing
#
# make clock-plan times the top's database of a stage (PLAN_STAGE, by default the clock tree's)
# with both levels flat, as level-clocks and flat-timing do on the sign-off runs. The top's
# clock nets are estimated from global routes, which the router makes from the stage's
# constraints (PLAN_SDC) as the flow's global route step does, and its other nets from the
# placement. A routed stage is extracted instead. The tile's netlist and parasitics come from
# its last sign-off run (PLAN_TILE_RUN). Each session runs at one corner, PLAN_JOBS of them at
# a time. The figures are the plan's; only the sign-off runs' count for the release.

PLAN_STAGE ?= 4_cts
PLAN_INPUTS := flow/wallaroo/clock_plan_export.tcl flow/wallaroo/plan_spef.py flow/wallaroo/signoff_cuts.tcl $(PLAN_RULES_TCL)
PLAN_DB ?= $(WALLAROO_RESULTS)/$(PLAN_STAGE).odb
PLAN_SDC ?= $(basename $(PLAN_DB)).sdc
PLAN_OUT ?= build/clock_plan/$(PLAN_STAGE)
PLAN_TILE_RUN ?= $(TILE_RUN)
PLAN_CORNERS ?= SS TT FF
PLAN_SESSIONS := $(foreach corner,$(PLAN_CORNERS),level-clocks-$(corner) flat-timing-func-$(corner) clock-groups-$(corner))
PLAN_JOBS ?= $(words $(PLAN_SESSIONS))

.PHONY: clock-plan

clock-plan: $(PLAN_DB) $(PLAN_SDC)
	rm -rf $(PLAN_OUT)
	mkdir -p $(PLAN_OUT)
	PLAN_DB=$(abspath $(PLAN_DB)) PLAN_SDC=$(abspath $(PLAN_SDC)) PLAN_RUN=$(abspath $(PLAN_OUT))/top \
	  PLAN_RULES_TCL=$(abspath $(PLAN_RULES_TCL)) $(WALLAROO_FLOW) run RUN_SCRIPT=$(abspath flow/wallaroo/clock_plan_export.tcl) RUN_LOG_NAME_STEM=clock_plan_export \
	  > $(PLAN_OUT)/export.log 2>&1 || { tail -20 $(PLAN_OUT)/export.log; exit 1; }
	@grep '^clock plan' $(PLAN_OUT)/export.log
	cd $(PLAN_OUT)/top/parasitics && if [ -f clock_nets.txt ]; then \
	  python3 $(CURDIR)/flow/wallaroo/plan_spef.py --placement placement.spef --routes routes.spef \
	    --clock-nets clock_nets.txt --output SS.spef; else cp extracted.spef SS.spef; fi && cp SS.spef TT.spef && cp SS.spef FF.spef
	@$(MAKE) --no-print-directory -k -j $(PLAN_JOBS) $(PLAN_SESSIONS) \
	  OWN_CHECKS=$(PLAN_OUT) TOP_RUN=$(PLAN_OUT)/top TILE_RUN=$(PLAN_TILE_RUN) STA='sta -no_splash -exit -threads 2' \
	  > $(PLAN_OUT)/sessions.log 2>&1; status=$$?; \
	  grep -h '^level clocks:\|^flat timing:' $(PLAN_OUT)/flat/*.log; grep -h '^clock groups' $(PLAN_OUT)/clock_groups/*.log; exit $$status

# Ingress and feeder stage arrivals against the mean of the clk registers, one session a corner,
# on a sign-off run's layout and parasitics (GROUP_RUN) or the plan's export
GROUP_RUN ?= $(TOP_RUN)
GROUP_OUT ?= $(OWN_CHECKS)/clock_groups
GROUP_CORNERS ?= SS TT FF
GROUP_INGRESS_AIM ?= 5
GROUP_GATE_AIM ?= 25
group_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
CLOCK_GROUP_STEPS := $(addprefix clock-groups-,$(GROUP_CORNERS))

.PHONY: clock-groups $(CLOCK_GROUP_STEPS)

clock-groups: $(CLOCK_GROUP_STEPS)

$(CLOCK_GROUP_STEPS): clock-groups-%:
	@mkdir -p $(GROUP_OUT)
	@GROUP_LIBS="$(call corner_libs,$*) $(TILE_VIEWS_DIR)/tile_$(call group_view,$*).lib" GROUP_NETLIST=$(GROUP_RUN)/layout/final.v \
	  GROUP_SPEF=$(GROUP_RUN)/parasitics/$*.spef GROUP_SDC=constraints/wallaroo_func.sdc GROUP_CORNER=$* \
	  GROUP_INGRESS_AIM=$(GROUP_INGRESS_AIM) GROUP_GATE_AIM=$(GROUP_GATE_AIM) \
	  $(STA) flow/wallaroo/clock_groups.tcl > $(GROUP_OUT)/$*.log 2>&1; status=$$?; \
	  grep '^clock groups' $(GROUP_OUT)/$*.log || tail -5 $(GROUP_OUT)/$*.log; [ $$status -eq 0 ]

# Planted fault: a netlist whose ingress registers are renamed. The report must stop, not give
# a mean over no registers.
.PHONY: fault-clock-groups

fault-clock-groups:
	mkdir -p $(OWN_FAULTS)/group_run/layout
	sed 's/u_ingress\./u_renamed./g' $(TOP_RUN)/layout/final.v > $(OWN_FAULTS)/group_run/layout/final.v
	! cmp -s $(TOP_RUN)/layout/final.v $(OWN_FAULTS)/group_run/layout/final.v
	ln -sfn $(abspath $(TOP_RUN))/parasitics $(OWN_FAULTS)/group_run/parasitics
	@$(MAKE) --no-print-directory clock-groups-FF GROUP_RUN=$(OWN_FAULTS)/group_run GROUP_OUT=$(OWN_FAULTS)/clock_groups \
	  > $(OWN_FAULTS)/$@.log 2>&1; status=$$?; grep '^clock groups' $(OWN_FAULTS)/$@.log; \
	  if [ $$status -ne 0 ] && grep -q '^clock groups: FAIL, could not run: no ingress register on clk' $(OWN_FAULTS)/$@.log; then \
	    echo "$@: fault found"; else echo "$@: fault missed (exit $$status)"; exit 1; fi
