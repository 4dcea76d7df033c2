# Clock plan: the own checks' flat sessions on a top database before routing
#
# make clock-plan times the top's database of a stage (PLAN_STAGE, by default the clock tree's)
# with both levels flat, as level-clocks and flat-timing do on the sign-off runs, but with the
# top's wires from the placement's estimate (or extracted, for a routed stage) and the tile's
# from its last sign-off run (PLAN_TILE_RUN). Each session runs at one corner, in parallel
# with the others. The figures are the plan's; only the sign-off runs' count for the release.

PLAN_STAGE ?= 4_cts
PLAN_INPUTS := flow/wallaroo/clock_plan_export.tcl flow/wallaroo/signoff_cuts.tcl
PLAN_DB ?= $(WALLAROO_RESULTS)/$(PLAN_STAGE).odb
PLAN_OUT ?= build/clock_plan/$(PLAN_STAGE)
PLAN_TILE_RUN ?= $(TILE_RUN)
PLAN_CORNERS ?= SS TT FF
PLAN_SESSIONS := $(foreach corner,$(PLAN_CORNERS),level-clocks-$(corner) flat-timing-func-$(corner))

.PHONY: clock-plan

clock-plan: $(PLAN_DB)
	rm -rf $(PLAN_OUT)
	mkdir -p $(PLAN_OUT)
	PLAN_DB=$(abspath $(PLAN_DB)) PLAN_RUN=$(abspath $(PLAN_OUT))/top \
	  $(WALLAROO_FLOW) run RUN_SCRIPT=$(abspath flow/wallaroo/clock_plan_export.tcl) RUN_LOG_NAME_STEM=clock_plan_export \
	  > $(PLAN_OUT)/export.log 2>&1 || { tail -20 $(PLAN_OUT)/export.log; exit 1; }
	@grep '^clock plan' $(PLAN_OUT)/export.log
	@$(MAKE) --no-print-directory -k -j $(words $(PLAN_SESSIONS)) $(PLAN_SESSIONS) \
	  OWN_CHECKS=$(PLAN_OUT) TOP_RUN=$(PLAN_OUT)/top TILE_RUN=$(PLAN_TILE_RUN) STA='sta -no_splash -exit -threads 2' \
	  > $(PLAN_OUT)/sessions.log 2>&1; status=$$?; \
	  grep -h '^level clocks:\|^flat timing:' $(PLAN_OUT)/flat/*.log; exit $$status
